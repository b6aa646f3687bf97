Register access
===============

The registers are reached through an AHB-Lite slave (``osm_ahb_slave``) on
``hclk``. ``ID``, ``CONFIG`` and ``STATUS`` live in the slave. Every other
register lives in the register engine (``osm_regs``) on ``core_clk``, which
also holds the per-flow provisioning flip-flops, the sum of the enabled flows'
minima and the event counters. The slave passes each access to a core register
across the clock boundary in a four-phase request and acknowledge handshake.
The register map and the field layout are given in the interface document,
section Registers. This part describes how the two units carry an access out,
how long it takes, and what each reset does to it.

Bus side
--------

The slave registers ``haddr``, ``hwrite`` and ``hsize`` at the edge that
samples the address phase (``hsel``, ``hready`` and ``htrans[1]`` all 1) and
decodes them in the following cycle. ``hrdata``, ``hreadyout`` and ``hresp``
come straight from flip-flops, so no input reaches an output in the same
cycle. Every access therefore has at least one wait state. ``hreadyout`` is 1
whenever no transfer is in its data phase. ``SEQ`` is treated like
``NONSEQ``. ``hwdata`` is taken in the first cycle of the data phase.

An ERROR response is always the two-cycle AHB-Lite response: ``hresp`` is 1
with ``hreadyout`` at 0, then ``hresp`` is 1 with ``hreadyout`` at 1. The
master may drop the next transfer during the first of these cycles.

Handshake to the core
---------------------

=============== ========= ==========================================================
Signal          Direction Meaning
=============== ========= ==========================================================
``bus_req``     to core   an access is waiting, level
``bus_write``   to core   the access is a write, stable while ``bus_req`` is 1
``bus_addr``    to core   ``haddr[11:2]``, stable while ``bus_req`` is 1
``bus_wdata``   to core   write data, stable while ``bus_req`` is 1
``bus_ack``     to slave  the core has finished, level
``bus_error``   to slave  the answer is ERROR, stable while ``bus_ack`` is 1
``bus_rdata``   to slave  read data, stable while ``bus_ack`` is 1
``core_ready``  to slave  the core is out of reset and initialized
``fab_rst_n``   to core   the slave's synchronized reset
=============== ========= ==========================================================

``bus_req``, ``bus_ack``, ``core_ready`` and ``fab_rst_n`` each pass through a
two-flop synchronizer (``osm_sync``) in the receiving domain. The data fields
are not synchronized. They are sampled only after the level that guards them
has passed its synchronizer, so they have been stable for at least two cycles
of the receiving clock. Their paths are bounded by the crossing limit of
12.0 ns.

An access to a core register runs in four phases:

#. The slave sets the fields and raises ``bus_req``.
#. The register engine sees the request, copies the fields into its own
   registers, carries the access out, sets ``bus_rdata`` and ``bus_error`` and
   raises ``bus_ack``.
#. The slave sees the acknowledge, takes the answer, drops ``bus_req`` and ends
   the AHB transfer with OKAY or ERROR.
#. The register engine sees the request low and drops ``bus_ack``.

The slave raises no new request until it has seen ``bus_ack`` low, so the
fourth phase of one access can overlap the AHB side of the next. While the
slave sees ``core_ready`` at 0, an access to a core register gets ERROR at
once and no request is raised.

Access time
-----------

The access time T is counted in ``hclk`` cycles from the edge that samples
the address phase to the edge that ends the transfer, so a transfer without
wait states would have T = 1. The table assumes ``hclk`` at 20 ns and
``core_clk`` at 12 ns.

=================================================== ======================
Access                                              T (hclk cycles)
=================================================== ======================
``ID``, ``CONFIG``, ``STATUS``                      2
any access that breaks a static rule (see below)    3
core register while the slave sees ``core_ready`` 0 3
core register                                       at most
                                                    ceil((168 + 12 N) / 20) + 5
=================================================== ======================

N is the number of ``core_clk`` cycles that the register engine spends on the
access, from its first decode cycle to the cycle before ``bus_ack`` rises. D
is the bound of the buffer manager's descriptor port, counted from the first
cycle of ``dsc_req`` to the cycle of ``dsc_ack``, both included.

=========================================================== ============================
Core access                                                 N
=========================================================== ============================
``PERIOD``, ``PERIOD_ACTIVE``, counters, ``CTRL`` read      1
``LIMITS``, ``SHAPE`` and ``STATE`` read, ``SHAPE`` write   1 + D
``LIMITS`` write                                            3 + 2 D
``CTRL`` write                                              4 + max(``NUM_FLOWS`` + 3, D)
=========================================================== ============================

The constant 168 ns covers the two synchronizers with one cycle of metastable
settling each, the slave's decode cycle and its response cycles. The last term
of 5 cycles is the wait for the previous core access to finish its fourth
phase, which only an access that follows a core access closely sees. With
``NUM_FLOWS`` = 64, a ``CTRL`` write takes at most 56 cycles and a counter
read at most 14, provided D stays below 67. In the unit testbench, with D up
to 42, the longest accesses seen were 9 cycles for a core register, 34 for a
descriptor read, 57 for a ``LIMITS`` write and 52 for a ``CTRL`` write.

Resets
------

Each side leaves reset through its own reset synchronizer. The handshake is
returned to idle by either reset, and no access is ever carried out twice.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears the register engine at once, ``core_ready`` and
``bus_ack`` included. The slave sees ``core_ready`` fall and ends an access
that is waiting for the core with ERROR, within 6 ``hclk`` cycles of the
assertion. If the core had already acknowledged the access, the slave may see
the acknowledge first and end the access normally. Either way the reset then
clears whatever the access wrote. ``bus_rdata`` and ``bus_error`` are the only
flip-flops of the register engine without a reset, so that an answer on its
way to the slave is never replaced by cleared data.

While the slave sees ``core_ready`` at 0, every core register access ends with
ERROR after T = 3, and ``STATUS.core_reset_seen`` is held at 1. This lasts
from the assertion of ``core_rst_n`` until ``init_done`` rises after its
release (at most 2,000 ``core_clk`` cycles) plus the synchronizer. ``ID``,
``CONFIG`` and ``STATUS`` answer normally throughout. An access in the first
cycle after ``core_rst_n`` rises therefore gets ERROR, and an access in the
first cycle in which ``STATUS.core_ready`` reads 1 is carried out. The
register engine takes a request only while it is ready, and a request that
was raised before the reset is dropped by the slave long before the core has
initialized, so it is never carried out.

A core reset clears every provisioning field, the sum of minima and the
counters, and sets ``PERIOD`` to 64. After it you must provision again, and
then write 1 to ``STATUS.core_reset_seen`` to clear it.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` resets the slave. While it is low, ``hreadyout`` is 1 and
``hresp`` is 0, and an access in flight is abandoned. The register engine sees
``fab_rst_n`` low through its synchronizer and raises ``bus_ack`` at once if
it is busy, although the access is not finished. It finishes the work in hand,
including a descriptor access that it has started, and drops ``bus_ack`` only
when the work is done and ``bus_req`` is low. An abandoned write may
therefore take effect or not, and it is never repeated.

The slave's acknowledge synchronizer resets to 1, so after the reset the
slave raises no request until it has seen ``bus_ack`` low. For this the
register engine must have raised its acknowledge before the slave samples it,
which the minimum reset length of 100 ns guarantees: the engine reacts within
4 ``core_clk`` cycles, and the slave samples no earlier than two ``hclk``
cycles after the release.

The slave leaves reset at the second rising edge of ``hclk`` after ``hresetn``
rises. The first address phase that it takes is the one sampled at the third
edge, and the master must not start a transfer before that edge, because the
slave would answer it with ``hreadyout`` at 1 without carrying it out. An
access in that first cycle is carried out normally. It can wait for the rest
of an abandoned access, at most the time of a ``CTRL`` write.
``STATUS.core_reset_seen`` reads 1 after a fabric reset, because the slave
cannot tell whether the core was reset while it was itself in reset. Core
state is kept.

Both resets
~~~~~~~~~~~

With both resets together the core behaves as after a core reset alone, and
the slave answers core registers with ERROR until it sees ``core_ready``.

ERROR rules
-----------

Bits outside the fields are ignored on a write and read as 0. An access that
breaks one of these rules gets ERROR and changes nothing. The slave checks the
static rules itself, without the core.

==================================== =======================================================
Access                               ERROR when
==================================== =======================================================
any                                  ``hsize`` is not 2, or ``haddr[1:0]`` is not 0
any                                  the address is not in the register map
write                                to ``ID``, ``CONFIG``, ``PERIOD_ACTIVE`` or ``STATE``
per-flow register                    the flow is at or above ``NUM_FLOWS``
core register                        the slave sees ``core_ready`` at 0
``PERIOD`` write                     P = ``hwdata[12:0]`` is below 64 or ``NUM_FLOWS``,
                                     above 4,096, or below the sum of minima
``CTRL`` write                       the quota is above 768
``CTRL`` write that enables a flow   the flow's minimum is 0, or the sum of minima plus the
                                     flow's minimum is above ``PERIOD``
``CTRL`` write                       the share total is above 768 and the write raises the
                                     flow's own share
``LIMITS`` write                     the minimum is 0, the minimum is above the maximum, or
                                     the maximum is above 4,096
``LIMITS`` write to an enabled flow  the sum of minima less the old minimum plus the new one
                                     is above ``PERIOD``
``SHAPE`` write                      the target fill is above 768
==================================== =======================================================

The sum of minima is a register that always equals the sum of the
``LIMITS`` minima of the enabled flows. A ``CTRL`` write reads the flow's
minimum from descriptor word 2 and adds or subtracts it when the enable
changes. A ``LIMITS`` write reads the old minimum first and moves the sum in
the cycle in which the descriptor write is acknowledged, so the sum and the
descriptor memory never disagree.

The share of a flow is the larger of its quota and its claimed cells
(``flow_claims``), or 0 for a disabled flow. For a ``CTRL`` write to flow f the
register engine scans every flow, one a cycle, while the access waits. The
share total is the sum of the other flows' shares plus the share that flow f
would have after the write. A flow's share can only fall between writes,
because claims only grow while they are below the quota, so the scan never
understates the total while traffic goes on. The total can therefore only
exceed 768 through the write in hand, and a write that does not raise the
flow's share, such as a disable, a flush or a lower quota, is never refused
for it. A ``CTRL`` write with bit 1 set pulses ``flow_flush`` for the flow
for one cycle, in the same cycle in which the enable and quota change.

Counters
--------

The ten counters are 32 bits wide and wrap around. A core reset clears them
all, and a write of any value to a counter clears that counter alone. A clear
wins over an event in the same cycle. A read returns the value in the cycle in
which the register engine decodes the access.

``DUE_DROPPED`` adds ``ev_due_drop_count`` for each ``ev_due_drop`` pulse, and
the other core counters add one for each pulse of their event. ``LINE_IDLE``
and ``LINE_ERRORS`` count changes of the lanes' ``idle_toggle`` and
``error_toggle`` after a two-flop synchronizer. Each level must therefore last
at least two ``core_clk`` cycles, which one change per container easily
meets. Changes within three ``core_clk`` cycles after a core reset are not
counted, so a toggle that is 1 when the core leaves reset is no event. A
line reset that returns a toggle from 1 to 0 counts as one event.
