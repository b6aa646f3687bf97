Rate control and pacing
=======================

Two units decide which flow owns each slot of the line. The rate controller
(``osm_rate``) runs once per control period and sets every flow's payload
count, the number of containers that the flow sends in a period. The slot
pacer (``osm_pacer``) spreads those counts over the slots of the period and
answers each slot request of the assembler with one flow, an idle slot, or an
idle slot that announces a flow's first count.

This section gives the arithmetic of both units to the bit. The pacer's grant
order follows from the period lengths and the counts since the core reset, so
you can predict it exactly from the counts announced in the headers. The controller's
counts also depend on the fill that it samples, which you can read from the
descriptor memory at the moment given below.

Periods and counts
------------------

A control period is ``P`` slots. The slots of a period are numbered 0 to
``P - 1``, and periods are numbered from 0 after a core reset. The pacer holds
three counts for each flow:

========= ===================================================================
Count     Meaning during period n
========= ===================================================================
current   C(n), the containers that the flow sends in period n
next      C(n+1), carried in the count field of the flow's containers in n
staging   C(n+2), written by the rate controller's pass during period n
========= ===================================================================

The pacer issues ``rc_start`` in the cycle after it acknowledges slot
``P - 80`` of a period, or slot 0 if ``P`` is 80 or less. The pass then reads the
next counts, writes every flow's staging count exactly once, and ends with
``rc_done`` and ``rc_period``, which is the period length for period n+1.

At the end of period n, after slot ``P - 1`` has been acknowledged, the pacer
waits until it has seen ``rc_done`` for the pass of period n. It then moves
staging to next and next to current for every flow, loads ``rc_period`` as the
new ``P`` (``period_cur``), reloads the accumulators and starts slot 0. If the
pass has not finished, slot 0 is not acknowledged until it has, and the line
sends line idle containers meanwhile.

All counts are 0 after a core reset, ``P`` is 64, and the first period has
index 0. A count computed in period n is therefore announced in period n+1 and
used in period n+2, and no flow sends a container before period 2.

Pacer
-----

Accumulators
~~~~~~~~~~~~

Every flow f has an unsigned accumulator ``acc[f]`` of ``PW + FW - 1`` bits
(18 at 64 flows, so ``AMAX`` = ``2**18 - 1``). The pacer works through the
slots of a period in order. For each slot:

#. At slot 0, every accumulator is first loaded with ``P - 1``.
#. Every accumulator adds the flow's current count,
   ``acc[f] = min(acc[f] + C[f], AMAX)``.
#. A flow is due when ``acc[f] >= P``.
#. If any flow is due, the pacer grants the due flow with the largest
   accumulator and subtracts ``P`` from that accumulator. Only the granted
   flow's accumulator changes.
#. If no flow is due, the slot is idle.

Ties between equal accumulators go to the first due flow in the cyclic order
``g + 1, g + 2, .., NUM_FLOWS - 1, 0, .., g``, where ``g`` is the flow of the
most recent grant. In other words the winner is the due flow with the largest
key ``(acc[f], f > g, -f)`` compared element by element. ``g`` is
``NUM_FLOWS - 1`` after a core reset, changes only with a grant, and is kept
across period boundaries. Idle slots do not change it.

Because the accumulator starts at ``P - 1``, a flow with a count of at least 1
is due in slot 0, and by the end of slot ``P - 1`` it has become due exactly
``C[f]`` times. The pacer grants whenever some flow is due, so every flow
sends exactly its count in the period whenever the counts add up to at most
``P``, which the rate controller guarantees. Under that rule no flow falls
more than ``NUM_FLOWS - 1`` grants behind, so the saturation at ``AMAX`` is
never reached. It exists only to keep the arithmetic defined.

Giving the slot to the largest accumulator spreads a large count over the
whole period. With ``P`` = 128, flow 0 at a count of 65 and 63 flows at 1,
flow 0 takes every even slot and slot 127, so 32 of its 65 containers go out
in the first half of the period. Plain round robin would have sent only one
of them there.

Period end
~~~~~~~~~~

After slot ``P - 1`` the accumulators are reloaded at the next slot 0, so
whatever is still due is dropped. The pacer pulses ``ev_due_drop`` once at
every period end, with ``ev_due_drop_count`` equal to the sum of the current
counts less the number of flow slots granted in the period. The value is 0
whenever the counts add up to at most ``P``.

Announcements
~~~~~~~~~~~~~

A flow whose current count is 0 and whose next count is not 0 has no container
in which to carry its first count. It is pending for an announcement until one
idle slot of the period has announced it. An idle slot announces the pending
flow with the lowest number, if there is one. The pacer then gives
``slot_idle`` = 1, ``slot_announce`` = 1, ``slot_flow`` equal to that flow and
``slot_next_count`` equal to its next count. The rate controller reserves an
idle slot for every flow that it starts (see below), so every pending flow is
announced in the period before its first container.

Slot outputs
~~~~~~~~~~~~

The table gives the pacer's fields in the cycle of ``slot_ack``.

===================== ================== ================= ==================
Field                 Flow slot          Announcement      Plain idle slot
===================== ================== ================= ==================
``slot_idle``         0                  1                 1
``slot_announce``     0                  1                 0
``slot_flow``         granted flow       announced flow    0
``slot_next_count``   granted flow's     announced flow's  0
                      next count         next count
``slot_period_start`` 1 in slot 0        as flow slot      as flow slot
``slot_index``        0 to ``P - 1``     as flow slot      as flow slot
``slot_period_index`` period number      as flow slot      as flow slot
===================== ================== ================= ==================

The period number counts modulo 65,536. ``ev_container`` pulses with each
flow slot, ``ev_idle`` with each idle slot (announcements included), and
``ev_period`` with slot 0.

Rate controller
---------------

Pass order
~~~~~~~~~~

A pass first reads the next count of every flow through ``cnt_rd_flow`` and
adds them up. It then visits the flows one at a time in the order ``r, r + 1,
.., NUM_FLOWS - 1, 0, .., r - 1``. The first flow ``r`` is 0 after a core
reset and advances by one flow at the end of every pass, so each flow is the
first to draw on the headroom once in ``NUM_FLOWS`` periods.

When a flow's turn comes, its enable bit is sampled. For an enabled flow the
controller reads the flow's descriptor words in the order LIMITS, SHAPE, RATE
and QUEUE. The fill is the value that the QUEUE read returns, so it is
sampled in that cycle. The controller then stages the flow's count and
writes its RATE word before it computes the next flow. For a disabled flow it
reads nothing, stages a count of 0 and writes 0 to the RATE word.

Pass state
~~~~~~~~~~

The controller keeps these values across one pass. Every comparison and
subtraction below is done on signed values wide enough that nothing wraps.

========== ==================================================================
Value      Start of the pass
========== ==================================================================
``Pr``     the requested period ``period_req``, sampled at ``rc_start``
``Pc``     the period in use ``period_cur``, sampled at ``rc_start``
``S``      sum of the next counts C(n+1) of all flows
``Ph``     ``Pr`` if ``S <= Pr``, otherwise ``Pc``. This is ``rc_period``.
``H``      ``Ph - S``, the headroom for period n+2
``A``      ``Ph - S``, the idle slots of period n+1 still free for announcements
``G``      ``Pr - R``, where ``R`` is the demand left by the previous pass
           (0 after a core reset)
========== ==================================================================

``H`` bounds the counts against the period that the pacer will load next, so
the sum of the staged counts never exceeds ``Ph``. ``G`` measures the counts
against the requested period and the provisioned minima, and drives the cuts.
A shorter period is therefore applied only once the counts announced for it
already fit.

Per-flow arithmetic
~~~~~~~~~~~~~~~~~~~

The inputs of an enabled flow are:

============ ====== ======== ===================================================
Name         Bits   Format   Source
============ ====== ======== ===================================================
``fill``     10     unsigned QUEUE [11:2], cells in the pool
``filt``     14     Q10.4    RATE [31:18], filtered fill
``integ``    18     signed   RATE [17:0], integrator
``minimum``  13     unsigned LIMITS [12:0]
``maximum``  13     unsigned LIMITS [28:16]
``target``   10     unsigned SHAPE [9:0], cells
``kp``       4      unsigned SHAPE [19:16]
``ki``       4      unsigned SHAPE [23:20]
``c1``       13     unsigned next count of the flow, C(n+1)
============ ====== ======== ===================================================

``>>>`` below is an arithmetic right shift of a two's complement value, so it
rounds toward minus infinity (``-5 >>> 1`` is -3). The controller computes, in
order:

#. Filter: ``filt_new = filt + (((fill << 4) - filt) >>> 2)``. The result
   lies between the old value and ``fill << 4`` and always fits 14 bits.
#. Error: ``e = filt_new - (target << 4)``, a Q10.4 value in 16 bits signed.
   A fill above the target gives a positive error and asks for more
   containers.
#. Integrator candidate: ``integ_new = integ + e``, saturated to the 18-bit
   signed range -131,072 to 131,071.
#. Output: ``u = (e >>> kp) + (integ_new >>> ki)``, 19 bits signed.
#. Range: ``x = max(minimum, min(u, maximum))``. The minimum wins if the
   limits cross.
#. Step: ``x = max(lo, min(x, c1 + 2))`` with ``lo = max(c1 - 2, 0)``. The step
   limit wins over the range, so a count outside new limits walks toward them
   by two a period.
#. Headroom: ``x = min(x, c1 + H, max(c1, minimum) + max(G, 0))``, where
   ``H`` is never negative. A flow below its minimum can rise toward it from
   ``H`` alone, but any part of an increase above the minimum also needs
   ``G``.
#. Cut: if ``G < 0`` and ``c1 > minimum``, then
   ``x = min(x, c1 - min(2, c1 - minimum, -G))``.
#. Start: if ``c1 = 0``, ``x > 0`` and ``A = 0``, then ``x = 0``. The start
   is delayed to a later period.
#. The staged count is ``c2 = x``.

Then the pass state is updated:

- ``H = H - (c2 - c1)``
- ``G = G - (max(c2, minimum) - max(c1, minimum))``
- ``A = A - 1`` if ``c1 = 0`` and ``c2 > 0``
- the demand of the next pass gains ``max(c2, minimum)``

The integrator is kept only when the output was not clamped. If ``c2``
equals ``u``, the RATE word is written with ``filt_new`` and ``integ_new``.
Otherwise it is written with ``filt_new`` and the old ``integ``, so the
integrator holds while the range, the step, the headroom, a cut or a delayed
start limits the count.

For a disabled flow ``c2`` is 0, the RATE word is written as 0, ``H`` and
``G`` both gain ``c1``, and the demand of the next pass gains nothing.

What the rules guarantee
~~~~~~~~~~~~~~~~~~~~~~~~

- The staged counts add up to at most ``Ph``, the period loaded at the next
  boundary, so the pacer sends every announced container.
- Every count moves by at most two a period, and only a disabled flow drops
  to 0 at once.
- A flow that starts from 0 has an idle slot in the period before, because
  ``A`` counts the idle slots of period n+1 and each start takes one.
- While the demand ``R`` exceeds the requested period, flows above their
  minimum are cut by up to two a period and no flow grows beyond its minimum.
  With k flows above their minimum, a shorter period or a flow enabled on a
  full line is reached after about ``(R - Pr) / (2 k)`` periods.

Timing
------

======================================== ===================================
Quantity                                 Value
======================================== ===================================
Slot request to acknowledge              same cycle, when the decision is
                                         ready
Slot decision after the previous ack     7 cycles, 8 at a period start
Pass start                               cycle after the ack of slot
                                         ``P - 80``, or of slot 0 if ``P``
                                         is 80 or less
Pass length, ``rc_start`` to ``rc_done`` about ``80 + 64 * (5 L + 2)`` cycles
                                         at 64 enabled flows, with L the
                                         mean cycles that a descriptor
                                         request is held, ack cycle
                                         included
======================================== ===================================

The reads of one flow overlap the arithmetic of the flow before it, whose
RATE word is written after those reads. A slot lasts 51.2 core cycles, so the
pass has at least 79 slots (4,045 cycles) for ``P`` above 80 and ``P - 1``
slots otherwise. With the access port's bound of 4 to 9 cycles from request
to ack, ``L`` is 5 to 10 and the pass takes 1,800 to 3,410 cycles. At ``P`` =
64 with every access at the bound it overruns by about four slots, and slot 0
of the next period waits for ``rc_done``.

Worked example
--------------

The pacer example uses ``P`` = 8 for brevity (the hardware needs at least 64)
and current counts of 4, 2 and 1 for flows 0, 1 and 2, with every other flow
at 0 and ``g`` = 63 at the period start. All accumulators start at 7. The
table gives the accumulators after the addition, the due flows and the grant.

==== ======= ======= ======= ========= =======
Slot acc[0]  acc[1]  acc[2]  Due       Grant
==== ======= ======= ======= ========= =======
0    11      9       8       0, 1, 2   0
1    7       11      9       1, 2      1
2    11      5       10      0, 2      0
3    7       7       11      2         2
4    11      9       4       0, 1      0
5    7       11      5       1         1
6    11      5       6       0         0
7    7       7       7       none      idle
==== ======= ======= ======= ========= =======

Flow 0 sends 4 containers, flow 1 sends 2 and flow 2 sends 1, and slot 7 is
idle. Had flows 0 and 1 both counted 4, slot 0 would have found both at 11,
and flow 0 would have won as the first flow after ``g`` = 63.

For the controller, take an enabled flow with ``fill`` = 40, ``filt`` = 512
(32.0 cells), ``integ`` = 1000, ``target`` = 32, ``kp`` = 4, ``ki`` = 6,
minimum 2, maximum 20 and ``c1`` = 10, with ``H`` = 5, ``G`` = 5 and ``A`` = 3.

- ``filt_new = 512 + ((640 - 512) >>> 2) = 544`` (34.0 cells)
- ``e = 544 - 512 = 32`` and ``integ_new = 1032``
- ``u = (32 >>> 4) + (1032 >>> 6) = 2 + 16 = 18``
- range gives 18, step gives ``min(18, 12) = 12``, headroom gives
  ``min(12, 15, 15) = 12``, there is no cut and no start
- ``c2 = 12``, which differs from ``u``, so the integrator holds and the RATE
  word becomes ``{544, 1000}``, which is ``32'h0880_03E8``
- ``H`` and ``G`` fall to 3 and ``A`` stays 3
