Back pressure on the client bus and the last survivors
======================================================

This round changed the testbench only. It ran on the frozen RTL of commit
32929e8 and looked for three things: back pressure on the client bus, credit
case 2 of the credit model with a real flush of an enabled flow, and a check or
a reason for each survivor of the mutant check. The bench now has twelve runs.
The new run ``period_gap`` keeps ``fr_period`` away for more than 8,192 slots.

Back pressure on the client bus
-------------------------------

The documents give these causes for ``cli_ready`` at 0 while the client holds a
word. The last column gives what the runs showed.

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Cause
     - Where the documents give it
     - Where it is driven
     - Seen
   * - Core reset
     - interface, section Clocks and resets
     - runs ``resets``, ``sweep_core`` and ``period_gap``
     - ``cli_ready`` low through every reset
   * - Initialization of the buffer manager (768 cycles)
     - specification, sections Receiving cells, Core reset and Initialization
     - run ``period_gap`` (``ready_after_initialization``)
     - ``cli_ready`` rose 771 cycles after ``core_rst_n``, with a client word
       held for all of them
   * - Fourth word waits while both enqueue entries are full
     - specification, sections Pool cells and enqueue, Arbitration and Free
       list
     - every run with traffic
     - enqueue waits of up to 4 cycles with both entries in use, and no wait
       of the word stage
   * - First word waits for a spare pool cell
     - specification, section Pool cells and enqueue
     - none
     - cannot happen, see below
   * - Flush
     - specification, section Flush
     - runs ``credits`` and ``line_stall``
     - a flush drops words instead of holding them

The ingress word FIFO never held more than one word in any of the twelve
runs, and ``cli_ready`` never fell while the core was up ("client words held by
cli_ready 0" in every log of the mutant check's bench). The depth was read by a
copy of the bench in the build folder, with counters on the FIFO count, the
enqueue queue and the buffer manager's arbitration. Sign-off's bench rules do
not let the bench reach inside the design, so these counters are not part of
the bench. In the twelve runs the longest enqueue wait was 4 cycles. The same
copy ran a heavier load for six seeds of 376,111 core
cycles each: P = 128, all 32 flows enabled so that the rate pass is long,
flows 0 to 3 at a count of 24 with 11-cell containers, bursts of 680 cells
from held credits, and descriptor reads on the register port without a pause.
Over 117,000 enqueues the longest wait was 5 cycles (17 times). The FIFO held
two words once, for three cycles, with ``cli_ready`` low for one::

    PROBE end fifo_max 2 hist 295287 80822 3 0 0 enq_max 2 stall_spare 0 stall_enq 1 spare_min 1 waits 1

The word stage waits only when the enqueues fall 6 cycles or more behind
credited cells that arrive back to back, because the two enqueue entries absorb
less. In the one case seen, the assembler's two reads, two requests of the rate
controller, one of the register port, two dequeues and two waiting releases
came within 11 cycles. A first word cannot wait for a spare cell either.
The credit rule leaves a free or spare cell for every credit that the client
holds, and the free list offers a cell within 3 cycles of a take, while
credited first words come at least 4 cycles apart. The depth of four therefore
serves the registered ``cli_ready``, which must fall while the FIFO still has
room for the word in the input register and the word taken in the cycle in
which the client still sees it at 1.

Credit case 2
-------------

The model's case needs an old cell to wait in the FIFO until the flow has a
new credit. A new credit waits until the assembler has served the flush, which
takes at least the fill read (4 cycles) and the credit pipeline (4 cycles),
while a word waited in the FIFO for one cycle at most. The case therefore
cannot occur at the ports. The check ``credit_case2_new_credit_after_flush``
(run ``credits``) comes as close as the ports allow. The flow stays enabled,
the flush lands inside a burst of cells sent on old credits, and the client
sends its next six cells on the credits issued after the flush. Every one of
them must arrive in order, and every cell sent raises one event. The line
stands during the burst, so the flush is served only after the bench has taken
the write's response and every later credit is new. Four of the five trials
split the burst::

    trial 2: 11 cells sent, 3 dropped without a credit, 6 sent on new credits

With the credit issue no longer held by ``flush_busy``
(``tests/cases/credit_issue_ignores_flush_busy.patch``) the check fails at
the first trial ("flow 21 sent cell 8 after the flush, expected cell 6"). With
the flush marks of the ingress words removed
(``tests/cases/ingress_no_flush_mark.patch``) every run still passes, so the
marks are not visible at the ports while the flush holds new credits back.

Once a flush of an enabled flow got ERROR (run record Announcements in cut
periods and the flush of an enabled flow), the check was changed to the
documented order: the flow is disabled before the burst, and the flush and a
new enable are written inside it. On the RTL with both rules the bench passed
12 of 12 runs, and with the credit issue ignoring ``flush_busy`` the run
``credits`` failed again (on ``cell_data_order``, ahead of this check).

Survivors
---------

Seven mutants survived at the frozen RTL. The late-start count is now caught,
and the other six either cannot be shown at the ports or need a FIFO depth that
no port sequence was seen to reach.

=========================================== ====================================================================
Survivor                                    Check or reason
=========================================== ====================================================================
lane, ``late_count != '1`` with bit 8 of    Caught by ``late_count_saturation`` (run ``period_gap``). The count
the count stuck at 0                        wraps after 8,191 slots, so a start 8,216 slots late was reported as
                                            24 and the core's period kept 40 slots instead of 3.
lane, ``word_index != '0`` inverted in      Equivalent at the ports. It only delays by one cycle the discard of a
``streaming``                               word without a start flag at word 0 after a container read from the
                                            FIFO, and such a word needs a container longer than 48 words, which
                                            the assembler never writes.
buffer manager, ``write_en`` stuck at 1     Equivalent at the ports. No port writes descriptor word 0: the rate
for ``OP_WRITE``                            controller writes word 1, the register engine words 2 and 3, the
                                            assembler only reads, and ``STATE`` writes end with ERROR in the
                                            slave.
ingress, FIFO shift of ``fifo_last``        Needs two words in the FIFO with different last flags. Seen once in
stuck off                                   2.26 million cycles of the heavier load, never in a bench run.
ingress, ``fifo_last[2]`` inverted          Needs three words in the FIFO, which no load reached.
assembler, ``release_count == 0`` stuck at  Equivalent. It writes entry 1 of the release queue also when the
0 for ``release_cell``                      queue is empty, and entry 1 is read only after a later push has
                                            written it again.
rate controller, ``state == R_HAND`` stuck  Equivalent. ``ki`` then follows the next flow's SHAPE read, which is
at 1 for ``ki``                             acknowledged 11 cycles after the hand-over at the earliest, and the
                                            calculation that uses ``ki`` ends 8 cycles after the hand-over.
=========================================== ====================================================================

The run ``period_gap`` works at P = 64. It first stops ``fr_period`` for 120
slots with the core running and checks that the lanes hold the next period
start and send line idle containers (64 in a row), that the start goes out
with the returning ``fr_period`` and that no period is cut
(``period_hold_without_fr_period``, ``period_hold_due_dropped``). A core
reset then empties the FIFO, one slot with ``fr_period`` finds it empty and
releases the hold, and no ``fr_period`` follows for 8,215 slots. The core's
first period start goes out 8,216 slots late, the count saturates at 8,191 and
the pacer ends that period at the slot it has reached. The next period start
meets ``fr_period``::

    5462968.8 ns  period 0 cut to 3 of 64 slots after its start went out 8216 slots late
    5464536.8 ns  cli_ready rose 771 cycles after core_rst_n, with a client word held for 771 of them

Each new check was seen to fail on a patched copy of the RTL in
``tests/cases/``: ``late_count_saturation`` and ``catch_up_cut_length`` on
``lane_late_count_wraps.patch`` (the survivor as drawn),
``period_hold_without_fr_period`` on ``lane_no_period_hold.patch`` (no hold),
``ready_after_initialization`` on ``ingress_ready_before_init.patch``
(``cli_ready`` rose 3 cycles after the reset, and no other check of that run
noticed it), and ``credit_case2_new_credit_after_flush`` as above.

Before and after
----------------

The "before" figures of mutants and coverage are those of the second whole
sign-off, and the simulated time is that of a bench run of the earlier
testbench. The "after" figures come from ``signoff run signoff/osm_top.toml
--only lock,design,bench,coverage,mutants`` on this testbench, with the same
draw of mutants. The FIFO depth is read by the build folder copy in both.

=============================== ========================= =========================
Figure                          Before                    After
=============================== ========================= =========================
Mutants, all modules            28 of 30                  29 of 30
Mutants, control logic          15 of 20                  15 of 20
Survivors                       7                         6
Lines covered                   1,726 of 1,762            1,726 of 1,762
Branches covered                660 of 683                663 of 683
Runs                            11                        12
Simulated time of all runs      11.4 ms                   17.2 ms
Words in the ingress FIFO       1                         1
=============================== ========================= =========================

The new run simulates 5.46 ms and took 12.5 s of the 40.2 s that the twelve
runs took in the mutant check, against 32.8 s for the eleven runs before. Sign-off
notes that runs taking more than 40 s together make the netlist runs and the
mutant check slower. The mutant check took 812 s.

What was not checked
--------------------

- The FIFO's shift path and its third and fourth words. No bench run fills the
  FIFO, and the two survivors there stay.
- A first word waiting for a spare cell, which the rules above exclude.
- The heavier load and the depth counters ran only in the build folder copy.
- The netlist runs of the new run and a whole sign-off were not run.
