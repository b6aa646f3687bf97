Cuxhaven-OSM specification
==========================

Cuxhaven-OSM maps 32 or 64 client flows, by configuration, onto one 2.5 Gb/s
OTN line in 192-byte OSU containers. A client aggregator writes 16-byte cells into a
shared pool of 768 cells against per-flow credits. Once per control period a
rate controller turns each flow's buffer fill into a payload count, the number
of containers that the flow sends in the next period but one. A slot pacer
spreads each count over the period, an assembler builds the containers from the
pool, and an asynchronous FIFO hands them to four 8-bit lanes that run on the
framer's clock. An AHB-Lite slave on the fabric clock carries provisioning and
counters.

The block is one flat level, ``osm_top``, in the sky130 high-density library
with nine SRAM macros. What is visible at its ports is specified in the
interface document. This document gives the plan behind it: units, pipelines,
memories, rate control, resets, clocking and floorplan.

Configurations
--------------

The block is built in two configurations from the same RTL, top module,
testbench, constraints and macros. ``osm_top`` is the released design with 32
flows. ``osm_top_64`` is its derivative with 64 flows in a larger outline, for
a network with more and smaller clients. The line rate is the same, so the
average rate per flow is half that of ``osm_top``. The package ``osm_pkg``
takes ``NUM_FLOWS`` from the define ``OSM_NUM_FLOWS`` where the
configuration's design file sets it, and is 32 otherwise, so the RTL is never
copied. You select a configuration with ``make CONFIG=osm_top_64``, and
``osm_top`` is the default. The table lists everything that differs.

================================= ======================================= =======================================
Item                              ``osm_top``                             ``osm_top_64``
================================= ======================================= =======================================
``NUM_FLOWS``                     32                                      64
``FW`` (``$clog2(NUM_FLOWS)``)    5                                       6
``cli_flow``, ``cli_credit_flow`` 5 bits each                             6 bits each
Ports (pins)                      198                                     200
Pacer accumulator width           17 bits                                 18 bits
Define                            none                                    ``OSM_NUM_FLOWS=64``
Design file                       ``design.json``                         ``designs/osm_top_64.json``
Sign-off configuration            ``signoff/osm_top.toml``                ``signoff/osm_top_64.toml``
Cell ceiling (limits)             74,000                                  120,000
Die area goal (limits)            at most 6,390,000 um2                   at most 7,200,000 um2
Core                              7,720 sites by 653 rows,                8,100 sites by 685 rows,
                                  3,551.20 by 1,776.16 um                 3,726.00 by 1,863.20 um
Die                               3,571.44 by 1,787.04 um (6.382 mm2)     3,746.24 by 1,874.08 um (7.021 mm2)
Logic band depth                  700 um                                  800 um
Pin group starts, um (test, AHB,  20, 260, 1,150, 2,900, 3,420            20, 260, 1,210, 3,075, 3,595
client, lane 0, line)
Layout and build settings         ``flow/config/osm_top.tcl`` and ``.mk`` ``flow/config/osm_top_64.tcl`` and
                                                                          ``.mk``
Build folder                      ``build``                               ``build/osm_top_64``
================================= ======================================= =======================================

Everything else is the same in both configurations: the clocks and their
tree targets, the three modes, the constraints of each mode, the macros and
their places in the rows, the frozen pin order, the port budgets, and every
sign-off limit other than the cell ceiling and the die area. Section
Floorplan derives each outline. Figures elsewhere in this document are those
of ``osm_top`` unless they name ``osm_top_64``.

Units
-----

================ ========= ==================================================
Unit             Domain    Job
================ ========= ==================================================
osm_ingress      core      Takes cells from the client bus one word a cycle,
                           checks credit, flow and framing, writes the pool and
                           enqueues the cell. Issues credits.
osm_bufmgr       core      Free list, per-flow linked lists and the descriptor
                           pipeline, the only writer of queue descriptors.
osm_rate         core      Once per period filters each flow's fill, applies
                           the PI correction and sets the count two periods on.
osm_pacer        core      One accumulator per flow. Grants each slot to the
                           due flow with the largest accumulator, or to none.
osm_assembler    core      Builds the container for each slot (header with CRC,
                           then 11 payload cells) and writes it into the FIFO.
osm_async_fifo   core/line 32 words of 33 bits in flip-flops, Gray pointers.
osm_lane_tx      line      Captures the framer strobes and sends one container
                           per slot on the four lanes.
osm_ahb_slave    fabric    Decodes AHB-Lite accesses and crosses to the core.
osm_regs         core      Register engine, provisioning flip-flops, counters.
osm_pool         core      Six pool macros, write decode, read mux, capture
                           register.
================ ========= ==================================================

The data path is ingress, pool, assembler, FIFO and lanes. The pool takes in
one word and gives out one word per core cycle, and the lanes carry one word
per ``lclk`` cycle. A slot lasts 48 ``lclk`` cycles, which is 614.4 ns or 51.2
core cycles, so the assembler must write a container's 48 words in 51 core
cycles and may lose at most three cycles between containers. The core side
runs ahead of the line and stalls while the FIFO is full, so every container
that the core builds is one slot of the line.

Memories
--------

=========== =================================== ===== ================= ============== ===========================
Memory      Macro                               Count Port 0 (write)    Port 1 (read)  Contents
=========== =================================== ===== ================= ============== ===========================
Pool        sky130_sram_2kbyte_1rw1r_32x512_8   6     ingress           assembler      128 cells of 4 words each
Link table  sky130_sram_1kbyte_1rw1r_8x1024_8   2     enqueue, release  allocate,      10-bit next pointer per cell
                                                                        dequeue
Descriptors sky130_sram_2kbyte_1rw1r_32x512_8   1     descriptor writes descriptor     4 words per flow
                                                                        reads
=========== =================================== ===== ================= ============== ===========================

Cell c lives in pool macro c / 128 at word address 4 (c mod 128) + w. The
link table holds one 16-bit word per cell across its two macros. The free list
is a linked list through the same table.

The descriptor memory holds four words for each of 128 flows at address
``{flow, word}``, so every value of ``NUM_FLOWS`` from 32 to 128 fits.

====== ======= ============================================================
Word   Name    Fields
====== ======= ============================================================
0      QUEUE   [31:22] head, [21:12] tail, [11:2] fill
1      RATE    [31:18] filtered fill (Q10.4), [17:0] integrator (signed)
2      LIMITS  [12:0] minimum count, [28:16] maximum count
3      SHAPE   [9:0] target fill, [19:16] kp, [23:20] ki, [31:24] tributary
====== ======= ============================================================

The macros register address and data at the rising edge and give read data
after the falling edge, so each read has half a cycle of macro time and half a
cycle for the wires, the read mux and the capture register. A read on port 1
of the address that port 0 writes in the same cycle gives undefined data, so
the logic never uses such a read.

SRAM timing at the sign-off corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty for the macros is typical only (tt, 1.80 V, 25 C). Their
periphery (decoders, word-line drivers, sense-amplifier latches and output
flops) is built of the same devices as the standard cells, so the standard
cells' delay ratios between corners stand in for the macros' own.

``scripts/sram_derates.py`` reads ``sky130_fd_sc_hd`` at the three corners and
takes 23 cells like that periphery: inverters and buffers of drive 1 to 8, a
clock buffer and a clock inverter, NAND, NOR, AND, OR and MUX gates, three
flip-flops and a latch. Each delay arc is taken at the middle three loads of
its typical table, with the input transition that a chain of like stages
settles to at that corner, because the periphery's internal slews slow down
with its gates. Over the 234 points, the delay at ss 1.60 V 100 C is 1.58 to
2.49 times that at tt (median 1.97), and the delay at ff 1.95 V -40 C is 0.51
to 0.74 times (median 0.64). Its output, ``constraints/sram_derates.txt``, is
generated and lists every cell.

Both modes' constraints derate the macros' delays by the extremes, 2.49 late
and 0.51 early, and their setup checks by 2.49, at every corner. One pair
serves every corner because the flow's repair sessions time both corners under
one constraint file, and the pair is conservative at each. The hold checks keep
the view's values (a factor of 1.0). The view's hold times are negative
(-0.056 ns), so a factor above 1 would loosen them, and sign-off refuses a
factor below 1 on a check. Scaled by the fast ratio they would be 0.027 ns
tighter, well inside the hold slack into every macro pin (see the integration
notes, SRAM access budget). The check ``make sram-derates`` fails if either
mode's constraints fall short of the kit's ratios.

The kit's other OpenRAM macro, ``sram_1rw1r_32_256_8``, has slow and fast
views, but both are at 1.8 V and 25 C and equal its typical view with the
delays scaled by exactly 1.10 and 0.90 and the checks either unchanged or
scaled alike. They say nothing about the sign-off corners, so they are not
used.

Clocks, resets and modes
------------------------

========== ================= ========= ============== =========================================
Clock      Source            Period    Uncertainty    Tree targets at ss and ff
                                       (setup/hold)
========== ================= ========= ============== =========================================
core_clk   chip PLL          12.0 ns   0.36/0.05 ns   skew 0.6 ns, insertion 3.2 ns (3.5 ns less
                                                      0.3 ns kept for a later change)
lclk       framer, async     12.8 ns   0.384/0.05 ns  skew 0.5 ns, insertion 2.7 ns (3.0 ns less
                                                      0.3 ns)
tx_fclk    from lclk, ports  12.8 ns   0.384/0.05 ns  within 1.5 ns of one another
hclk       fabric, async     20.0 ns   0.6/0.05 ns    none stated
========== ================= ========= ============== =========================================

Skew and insertion count every sink, the 18 SRAM clock pins and the spare
flip-flops among them. Both clocks require a duty cycle of 45% to 55% at their
pins (section Clock trees, Duty cycle).

There are three modes. In ``func`` the clocks run as above. In ``shift`` every
clock runs at 50 ns, ``scan_en`` and ``test_mode`` are 1, and the uncertainty
is 1.5/0.05 ns. In ``capture`` ``test_mode`` is 1 and ``scan_en`` is 0, with the
clocks and uncertainty of ``shift`` (section Capture mode). The lane window of
±0.6 ns applies in ``func`` only, because 1.5 ns of uncertainty leaves no
window. In ``shift`` and ``capture`` the lane outputs are ordinary outputs of
``lclk``.

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer (``osm_reset_sync``). In ``test_mode``
the synchronizers are bypassed so that the tester holds the resets. The
minimum length of every reset is 100 ns. It covers the two synchronizer stages
of the slowest clock (2 x 20 ns) that must see a reset of another domain, and
the two stages of the domain that leaves reset, with margin.

Resets that meet at a crossing follow three rules.

- The async FIFO is cleared on both sides by either reset. Each side is reset
  asynchronously only by its own domain's reset. The other domain's reset
  reaches it through a synchronizer and clears it synchronously, so that no
  running flop of one domain sees a pointer change in its setup window. Each
  side stays cleared until both resets are released. The line side discards
  words until it sees a start-of-container flag, and sends line idle
  containers meanwhile.
- The AHB slave sees a synchronized core-ready status. While the core is in
  reset or still initializing, an access to a core register gets an ERROR
  response at once. Requests cross in a four-phase handshake that either reset
  returns to idle, so no access is replayed after a reset.
- A core reset clears all provisioning. A sticky status bit in the ``hclk``
  domain tells software that it must provision again.


Ingress writer
--------------

The ingress writer (``osm_ingress``) takes cells from the client bus, writes
them into the pool and hands them to the buffer manager's queues. It also
issues the credits against which the client sends. It is built from three
modules:

==================== ================================================================
Module               Job
==================== ================================================================
``osm_ingress_rx``   Input register, word FIFO, word stage with the cell checks, pool
                     writes, spare pool cells and the enqueue queue
``osm_credit_state`` Held credits and claims of every flow in flip-flops, their
                     total, and the flush steps
``osm_credit_issue`` Eligibility, round robin pick and the issue stage that drives
                     ``cli_credit``
==================== ================================================================

Credit rule
~~~~~~~~~~~

For every flow the block keeps two counts in flip-flops. The held count is the
number of credits that the client holds. The claim count is the held count
plus the flow's cells that the block has taken and not yet released, whether
they are still in the ingress or already queued in the pool. The claim counts
leave the block on ``flow_claims``, and their total is kept in a register of
its own.

A credit for flow f is issued only while all of these hold:

- f is enabled, and no flush of f is in progress, neither in the ingress nor in
  the assembler (``flush_busy[f]``),
- the claims of f are below its quota,
- the total of all claims, including a credit issued in the same cycle, is
  below 768,
- ``init_done`` is 1.

Because every claim stands for a pool cell, a cell that arrives with a credit
always finds a free cell, whatever the quotas add up to.

The counts change on these events:

=================================================== ============ ===========
Event                                               Held count   Claims
=================================================== ============ ===========
Credit issued (``cli_credit``)                      +1           +1
First word of a cell accepted against a credit      -1
Accepted cell dropped for framing                   +1
Accepted cell discarded by a flush inside the block              -1
Cell leaves the pool (``rel_valid``)                             -1
Flush of the flow                                   set to 0     minus held
=================================================== ============ ===========

A credit moves from the held count into the cell when the cell's first word is
checked, so the claim count does not change when a cell is accepted. A cell
that is dropped for framing gives its credit back, and the client may use it
again. A first word of the same flow that is checked in the cycle in which the
credit comes back can take it, unless a flush of the flow is in progress
(section Flush). Releases are registered before they are applied, so a claim ends two
cycles after the release handshake. This only delays a credit.

Credit issue
~~~~~~~~~~~~

Credits are issued by a three-stage pipeline. In the first stage a register
marks every flow that is enabled, not blocked by a flush and below its quota.
The second stage picks one marked flow round robin, starting after the flow
picked last. The third stage issues the credit if the picked flow is still
marked, enabled and not blocked, and the pool total leaves room. The credit
appears on ``cli_credit`` and ``cli_credit_flow`` straight from registers in
the next cycle, and the counts are updated at the end of that cycle.

The marks of the first stage are computed from claims that are one cycle old,
so they do not yet include the two most recent credits. The third stage
therefore skips a flow that received a credit in either of the last two
cycles. This gives the following rates, measured in the unit testbench:

========================================== ==================================
Case                                       Measured
========================================== ==================================
One eligible flow, client holding credits  one credit every 3 cycles (0.333)
32 eligible flows with quota 20            640 credits in 700 cycles
One flow sending without gaps              0.250 cells per cycle
First credit after a flow is enabled       4 cycles
========================================== ==================================

The bus carries one word a cycle, so the pool takes at most one cell every 4
cycles, and even a single flow can keep it busy. With k eligible flows a flow
waits at most k + 3 cycles for its next credit while the pool has room. A
change of quota is used from the second cycle after it, a change of enable
from the next cycle.

Receiving cells
~~~~~~~~~~~~~~~

The client inputs are registered at the pins without any logic in front of
the registers. The words then pass through a FIFO of four words to the word
stage, which handles one word a cycle. ``cli_ready`` is a register. It is 0
until ``init_done`` and whenever the FIFO could not take every word that may
arrive before the client sees ``cli_ready`` fall. With no back pressure from
the pool or the buffer manager, ``cli_ready`` stays 1 and the bus runs at one
word every cycle.

The word stage waits only when the spare stack is empty at a first word or
the enqueue queue is full at a last word. The credit rule and the free list's
offer keep a spare cell ready for every credited first word, and the buffer
manager takes an enqueue within a few cycles even when the assembler, the rate
controller and the register port all use the descriptor pipeline, so the FIFO
rarely holds more than one word. ``cli_ready`` is lowered once the FIFO's
words, the word in the input register and the word that the client may still
move in the cycle in which it sees ``cli_ready`` at 1 could exceed three, so
the four entries take every word that arrives after a wait begins, without a
combinational ready. In the testbench the FIFO
never holds more than one word, and under a heavier random load (six seeds of
376,000 cycles at P = 128) it held two words once and never three.

The word stage checks the first word of every cell, in this order:

============================================================ ================== ================
Check on the first word                                      Result             Event
============================================================ ================== ================
``cli_flow`` at or above ``NUM_FLOWS``                       dropped            ``ev_drop_flow``
no held credit, flush of the flow in progress, or the word   dropped            ``ev_drop_credit``
was at the pins before a flush of its flow took effect
``cli_last`` is 1 on the first word                          dropped            ``ev_drop_framing``
otherwise                                                    accepted, credit
                                                             taken
============================================================ ================== ================

An accepted cell takes a spare pool cell, and its four words are written to
that cell as they arrive. It then ends in one of these ways:

================================================= ================================ =====================
Words                                             Result                           Event
================================================= ================================ =====================
``cli_last`` on the fourth word only              queued for the buffer manager    ``ev_cell_in``
``cli_last`` on the second or third word          dropped, credit given back       ``ev_drop_framing``
no ``cli_last`` on the fourth word                dropped, credit given back,      ``ev_drop_framing``
                                                  words discarded up to and
                                                  including the next ``cli_last``
================================================= ================================ =====================

A cell that is dropped on its first word without ``cli_last`` is discarded up
to and including the next word with ``cli_last`` = 1. Every cell therefore
raises exactly one event, and the checks on the first word take priority over
framing. A dropped cell never goes to the buffer manager. If it had taken a
pool cell, that cell goes back to the spare cells and is used for the next
accepted cell.

Pool cells and enqueue
~~~~~~~~~~~~~~~~~~~~~~

The ingress holds up to four pool cells at a time, counting the spare cells,
the cell of the cell being received and the cells that wait for enqueue. It
takes a new cell on ``alloc_take`` whenever ``alloc_valid`` is 1 and it holds
fewer than four. A first word that would be accepted waits in the FIFO while
no spare cell is there.

A finished cell waits in a two-entry enqueue queue. ``enq_valid`` rises in the
second cycle after its last word left the word stage, one cycle after the last
pool write, so a cell is always written before it is enqueued. A fourth word
waits in the word stage while both entries are full.

================================================ =====================
Step (word 0 taken at the pins in cycle x)       Cycle
================================================ =====================
Word 0 in the input register                     x + 1
Word 0 checked in the word stage                 x + 2
Word j written to the pool                       at the end of x + 3 + j
``enq_valid``                                    x + 7
================================================ =====================

The cycles hold for a cell sent without gaps and no back pressure. The
testbench measured 7 cycles from the transfer of word 0 to the enqueue
handshake, and 14 cycles at most with ``enq_ready`` held low at random.

Flush
~~~~~

A pulse on ``flow_flush[f]`` forgets every credit that the client holds for
f. The block applies it in two steps: the cycle after the pulse reads the held
count, the next cycle sets it to 0 and takes it off the claims and the total.
From the pulse until that second step the flow is blocked, so its held count
cannot move, no credit is issued to it and no cell of it is accepted. At most
one flow may be flushed per cycle, which the register engine guarantees
because each flush is a write of its own.

The flush also catches the flow's cells that are inside the ingress:

- words that were taken at the pins in the cycle of the pulse or earlier and
  whose cell has not yet been checked are marked, and such a cell is dropped
  as ``DROP_CREDIT`` because its credit is gone,
- a cell already accepted and still in the word stage or the enqueue queue is
  discarded instead of enqueued, and its claim ends. It still counts in
  ``CELLS_IN`` or ``DROP_FRAMING`` like any other cell,
- a cell whose enqueue handshake happens in the cycle of the pulse is in the
  pool, and the assembler discards it with the other queued cells.

Cells that the client sends after the pulse need a new credit. The flow gets
none until the assembler has served its flush (``flush_busy[f]`` low, see the
assembler's section Flush), so that no cell sent on a new credit can be
enqueued ahead of the assembler's fill read and discarded with the old cells.
The register engine takes a flush only for a disabled flow (section ERROR
rules), so a flow is torn down by a disable and a separate flush. A later
write may enable it again at once.

Core reset
~~~~~~~~~~

Every register of the ingress is reset by ``core_rst_sync_n``. After a reset
all counts are 0, ``cli_ready`` and ``cli_credit`` are 0, and the ingress holds
no pool cell. The cells it held are not lost, because the buffer manager
rebuilds the whole free list. ``cli_ready`` rises one cycle after
``init_done``. No credit is issued until software enables a flow with a
quota, since enables and quotas also reset to 0. Words and credits that were in flight when the reset came are
gone. The client must forget its credits when the core resets.

Model check
~~~~~~~~~~~

The credit protocol was model-checked before the register transfer level code
was written, with the Murphi model ``model/murphi/credit.m`` (``make model``).
It has two flows, a pool of three cells, quotas of 1 or 2 that may add up to
more than the pool, a bus that holds two cells in flight and an enqueue queue
of two entries. The client sends cells against its credits, badly framed cells
with a credit, and cells of any flow number (one of them out of range) without
a credit. The block picks and issues credits as described above, checks,
finishes, enqueues or discards cells, keeps spare pool cells, and releases
cells. Software may enable, disable and flush flows and reset the core, in at
most two actions. It checks that:

- the claims of every flow equal its held credits plus its cells inside the
  block, and the total equals their sum,
- the claims never exceed the pool, and the spare and free cells always cover
  the held credits, so the pool never overflows,
- no credit is issued to a disabled flow or beyond the quota,
- a release always finds a cell of its flow, and a cell that the client sent
  against a credit is never dropped for credit unless the client has sent
  cells of that flow without a credit,
- every enabled flow with a quota can get a credit again once software is
  done, and the claims of a disabled, flushed flow fall to 0.

The model explores 4.87 million states in about 65 seconds with four threads.
It leaves out the following:

- cycle timing, so the two-cycle lag of the eligibility marks and the skip of
  recent flows are abstracted as a pick that a credit of the same flow ends,
- the two-step flush, which it applies at once,
- the words of a cell, so a cell that runs past its fourth word does not
  swallow the next cell,
- quota changes of an enabled flow, which take effect two cycles late,
- more than two software actions, and data.

Cases found by the model
^^^^^^^^^^^^^^^^^^^^^^^^

Each case is also a scenario of the testbench run ``credits``: checks
``credit_case1_pick_after_reprovision``, ``credit_case2_old_cell_after_flush``
with ``credit_case2_one_event_per_cell`` and
``credit_case2_new_credit_after_flush``, and ``credit_case3_client_drift``.
Case 2 cannot occur exactly at the ports, since a flow gets no new credit until
its flush is served, at least about eight cycles after the pulse, and a word
waits in the FIFO for one cycle at most.

=== =========================================================================== ===========================================================================
No. Case                                                                        Fix
=== =========================================================================== ===========================================================================
1   A credit pick made with quota 2 survives a disable, flush and re-enable     A pick lives at most two cycles and the issue stage checks enable and the
    with quota 1, and the credit overruns the new quota.                        flush block. The rule relies on two writes to one flow being more than
                                                                                three cycles apart.
2   A cell sent before a flush waits in the FIFO, a new credit is issued after  Words in the input register and FIFO are marked by the flush and dropped
    the flush, and the old cell uses it. The client's next cell, which has the  as ``DROP_CREDIT`` at their check.
    credit, is then dropped.
3   A client that sends a cell without a credit takes a credit it was given,    None in the block. The client's own count is corrected in the model, and
    and its count drifts above the pool.                                        a drop is only an error for a client that kept the rules.
=== =========================================================================== ===========================================================================

Buffer manager
--------------

The buffer manager (``osm_bufmgr``) keeps the pool's 768 cells in linked
lists: one free list and one queue for each flow. The next pointer of every
cell is a 16-bit word in the link table, which is split over two 1024x8 macros
(``u_link_lo`` holds bits 7:0, ``u_link_hi`` bits 15:8, and only pointer bits
9:0 are used). The queue of a flow is described by word 0 (QUEUE) of its four
words in the descriptor macro ``u_desc``: head, tail and fill. A five-stage
pipeline reads and writes these descriptors. It is the only writer of word 0,
and it also serves the three descriptor access ports, so that every read and
write of the descriptor memory passes through one ordered stream.

Both memories use port 1 for reads and port 0 for writes. A read presented in
cycle t is registered by the macro at the next rising edge, and its data
arrives after the falling edge of cycle t+1, in time for a capture register at
the end of t+1. It returns every write presented before cycle t. A write
presented in cycle t itself makes the read undefined, and a write presented
in t+1 or later is missed. The bypass rules below cover exactly those writes.

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

Stage 0 accepts at most one operation per cycle: an enqueue, a dequeue, or an
access of one of the ports. Each operation moves down one stage per cycle and
never stalls, so operations finish in the order in which they were accepted.
Only stage 0 reads the descriptor macro, only stage 2 reads the link table for
the pipeline, and only stage 4 writes either memory, so there are no port
conflicts inside the pipeline.

======= ============ ======================================================
Stage   Cycle        Work
======= ============ ======================================================
0       t            Arbitrate. Read ``{flow, word}`` on the descriptor
                     read port (not for an access write). Compare the
                     address with the stage 4 write of this cycle.
1       t+1          Macro read. The stage 2 register takes the stage 4
                     write of this cycle if it hits, else the write saved
                     in stage 0, else the macro data.
2       t+2          Registered descriptor. A dequeue takes its cell from
                     the head field, asserts ``deq_ack`` and reads the
                     link table at the head. The descriptor is updated by
                     a hitting stage 4 write.
3       t+3          Link macro read. The descriptor is updated by a
                     hitting stage 4 write. The dequeued cell is compared
                     with the stage 4 link write.
4       t+4          Update. The new word 0 of an enqueue or dequeue goes
                     to the descriptor write port. An enqueue to a
                     non-empty queue writes the link table. An access
                     port gets its ``ack``, with ``rdata`` from the
                     stage 4 register or with its write going to the
                     write port.
======= ============ ======================================================

The updates in stage 4 use the registered descriptor of that stage:

=========== ===============================================================
Operation   New value of word 0 and link write
=========== ===============================================================
Enqueue c   fill 0: head c, tail c, fill 1, no link write.
            Otherwise: tail c, fill + 1, link[old tail] = c.
Dequeue     fill 1: fill 0, head and tail kept.
            Otherwise: head = next pointer of the old head, fill - 1.
Access      A write of word 1, 2 or 3 goes to the write port. A write of
            word 0 is acknowledged and dropped.
=========== ===============================================================

The fill update therefore runs from the stage 4 register through the add or
subtract and the head select to the write port in one cycle. The same value is
the bypass data for the stages behind it.

Bypass rules
^^^^^^^^^^^^

Every stage holds the full 9-bit descriptor address of its operation. In each
cycle the stage 4 write (address and 32-bit data) is compared with stages 0 to
3, and a stage that hits takes the written word in place of its own at the
next edge. Stage 0 saves the word in a separate register, because the macro
data of its read is undefined. Stage 1 gives the newest source priority: the
write of this cycle, then the saved word, then the macro. An operation that
reaches stage 4 therefore holds the value after every operation ahead of it.

A dequeue needs the head in stage 2, two cycles before its own update. The
only writes that it can miss there are those of the two operations ahead of it
in stages 3 and 4. Neither can change the head of a queue that the dequeue is
allowed to take: another dequeue is never that close (see Dequeue below), and
an enqueue sets the head only on an empty queue. The assembler may dequeue only
cells that it has counted in a fill that it read through ``asm_dsc``, and that
read completes in stage 4 after every earlier enqueue. The register transfer
level code asserts that a dequeue never finds a fill of 0 in stage 2.

The link read of a dequeue is presented in stage 2 and can miss the link
writes of enqueues in stage 4 during its stages 2 and 3. If such a write hits
the dequeued cell, its data (the enqueued cell) is kept and replaces the link
data in stage 4. This is the case in which an enqueue to a queue of one cell
is in stage 4 while the dequeue of that cell is in stage 2 or 3. In the
opposite order, where the dequeue empties the queue first, the enqueue finds
fill 0 in its own stage 4 register and starts a new list without a link write.
Link writes of the free list are never compared, because they only touch free
cells.

Free list
~~~~~~~~~

The free list is a first-in first-out list through the link table, with a
head, a tail and a count of 0 to 768 in flip-flops. One cell popped from it is
offered to the ingress on ``alloc_valid`` and ``alloc_cell``. The free list
uses each link port only in a cycle in which the pipeline does not.

========== =================================================================
Operation  Rule
========== =================================================================
Pop        When the offer is empty or taken in this cycle. With two or more
           cells the head is offered and its link is read, unless a dequeue
           is in stage 2. The new head is registered from the macro two cycles
           later, and no other pop starts in between. With one cell the head
           is offered without a read, unless a release is accepted in the
           same cycle.
Release    ``rls_ready`` is low in a cycle in which an enqueue is in stage 4.
           An accepted cell is appended: link[tail] = cell, or it becomes head
           and tail of an empty list.
========== =================================================================

A pop reads a link only while the list holds two cells or more, so the link of
the head was written in an earlier cycle and is never the tail that a release
writes. While a release waits, stage 0 accepts no enqueue, so the wait ends
once the enqueues already in the pipeline have passed stage 4.

Arbitration
~~~~~~~~~~~

A dequeue wins stage 0 whenever ``deq_req`` is high and no dequeue is in
flight. The enqueue and the three access ports share the remaining cycles in
round robin: after a grant, the requester that follows the winner has the
highest priority. ``enq_ready`` does not depend on ``enq_valid``. A request
that has been granted is masked until its acknowledge.

=========== ===============================================================
Requester   Bound
=========== ===============================================================
Dequeue     ``deq_ack`` exactly 2 cycles after ``deq_req`` rises, one
            dequeue every 3 cycles
Access port ``ack`` 4 to 9 cycles after ``req`` rises
Enqueue     accepted within 6 cycles, or 11 while a release waits
Release     accepted within 6 cycles
Allocation  a new cell is offered at most 3 cycles after a take while the
            free list holds a cell
=========== ===============================================================

The access bound follows from the round robin: at most three other grants come
first, and dequeues take at most two of any six consecutive cycles. The
sustained load is one enqueue every 4 cycles, one dequeue and one release every
4.6 cycles and the rate controller's pass, which keeps stage 0 busy in about
half of all cycles and the link ports in under a third.

Initialization
~~~~~~~~~~~~~~

After a core reset a counter runs from 0 to 767, one step per cycle. Each step
writes 0 to descriptor word ``counter`` (below 512) and the link ``counter`` to
``counter + 1`` (below 767). In the next cycle the free list holds cells 0 to
767 in order and ``init_done`` rises, 768 cycles after the reset is released.
No request is acknowledged, no cell is offered and no release is accepted
before then.

Model check
~~~~~~~~~~~

The pipeline was model-checked before its register transfer level code was
written, with the Murphi model ``model/murphi/bufmgr_pipeline.m`` (``make
model``). The model follows this plan cycle by cycle: both macros with their
read delay and undefined data on a same-address read and write, the stage
registers and bypasses, the free list, the arbitration and the release wait.
The environment takes and enqueues any cell it holds to any flow, reads fill
through the assembler port, dequeues at most what it read, and releases any
cell it holds in any later cycle, so every interleaving of requests is tried.
It checks that:

- a cell is owned by exactly one of the free list, one flow's queue, the
  ingress and the assembler, and each hand-over starts from the right owner,
- each dequeue returns the oldest cell of its flow,
- a fill read through a port equals the cells of the flow, and a word 1 read
  returns the last value written,
- no undefined macro data is ever used,
- from every state the environment can return all cells to the free list.

The model leaves out the following, because they do not change the order of
events that it checks:

- its size is 2 flows and 3 cells, with fills of 0 to 3 and 1-bit data,
- words 2 and 3 and the register port, which behave as word 1 and the rate
  port,
- the initialization, since the model starts from the built free list,
- resets during operation,
- data widths and timing inside a cycle.

Cases found by the model
^^^^^^^^^^^^^^^^^^^^^^^^

The model passes with the plan as written: 61,697 states in about 20 seconds
on four threads. Its first run failed on an error of the model itself (a
release wrote the link of the new tail instead of the old one). To show that
each rule is needed, the model was run once with each rule removed, and every
such run failed. The failing cases below are cases of the testbench.

=== ======================================================== ================================
No. Case                                                     Rule that covers it
=== ======================================================== ================================
1   Flow holds one cell A. An enqueue of B to the flow is     Link bypass in stage 3
    accepted, and a dequeue of the flow in the next cycle.
    The link write A to B comes while the dequeue is in
    stage 3.
2   As case 1, with the dequeue in stage 2 while the          Link bypass in stage 2
    enqueue writes the link (same-cycle read and write).
3   An operation is accepted in the cycle in which stage 4    Saved write of stage 0
    writes the same descriptor word (undefined read).
4   Two operations on one flow accepted one cycle apart.      Stage 1 bypass, which also
                                                              takes priority over the saved
                                                              write
5   A fill read accepted two cycles behind an enqueue of      Stage 2 and 3 bypass
    the same flow.
6   A release accepted while an enqueue to a non-empty        ``rls_ready`` low with an
    queue is in stage 4.                                      enqueue in stage 4
7   The free list holds one cell, the offer is taken and a    No last-cell pop in a cycle
    release is accepted in the same cycle.                    with a release
8   A pop with one cell in the list that reads the link       Pop reads only with two cells
    (never written) of that cell.                             or more
=== ======================================================== ================================

The testbench drives these cases through the ports in the checks
``bufmgr_case1_2_single_cell_queue`` and ``bufmgr_case4_5_fill_read_race``
(run ``pacer_spread``), ``bufmgr_case3_back_to_back_enqueue``,
``bufmgr_case5_fill_read_during_enqueue`` and ``bufmgr_case7_8_full_pool``
(run ``credits``), and ``bufmgr_case6_release_during_enqueue`` (run
``workload``). The exact cycle alignment inside the pipeline cannot be seen at
the ports, so each check sweeps the phase of its requests and checks the cells'
data and order. A checker bound to the pipeline (``make bufmgr-checks``) then
counts each case as it happens inside the buffer manager, with checks
``bufmgr_case1`` to ``bufmgr_case8`` on its outcome, and checks that a
registered descriptor's fill reaches the write port in one cycle, also through
the same-flow bypass (``bufmgr_fill_update``, ``bufmgr_fill_update_bypass``).
A run fails when a case that it must hit stays at zero: cases 1, 2, 4 and 5 in
``pacer_spread`` (whose trickle of flow 0 leaves 97% of the cycles empty, so
that successive cells of the flow are not successive in the free list), cases
3, 4, 6 and 8 in ``workload`` and ``credits``, and cases 7 and 8 in
``period_shrink``.

Rate control and pacing
-----------------------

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
~~~~~~~~~~~~~~~~~~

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
used in period n+2, and no flow sends a container before period 2. The end of
a cut period moves no count, so each cut delays the counts behind it by one
period (section Period catch-up).

Pacer
~~~~~

Accumulators
^^^^^^^^^^^^

Every flow f has an unsigned accumulator ``acc[f]`` of ``PW + FW - 1`` bits (17
in ``osm_top`` and 18 in ``osm_top_64``, so ``AMAX`` is ``2**17 - 1`` or
``2**18 - 1``). The pacer works through the slots of a period in order. For
each slot:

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
^^^^^^^^^^

After slot ``P - 1`` the accumulators are reloaded at the next slot 0, so
whatever is still due is dropped. The pacer pulses ``ev_due_drop`` once at
every period end, with ``ev_due_drop_count`` equal to the sum of the current
counts less the number of flow slots granted in the period. The value is 0
whenever the counts add up to at most ``P`` and the period was not cut short
(section Period catch-up).

Announcements
^^^^^^^^^^^^^

A flow whose current count is 0 and whose next count is not 0 has no container
in which to carry its first count. It is pending for an announcement until one
idle slot of the period has announced it. An idle slot announces the pending
flow with the lowest number, if there is one. The pacer then gives
``slot_idle`` = 1, ``slot_announce`` = 1, ``slot_flow`` equal to that flow and
``slot_next_count`` equal to its next count. The rate controller reserves an
idle slot for every flow that it starts (see below), so every pending flow is
announced in the period before its first container. An announcement that falls
into the slots of a cut period is not lost, because the next period repeats it
(section Period catch-up).

Slot outputs
^^^^^^^^^^^^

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
~~~~~~~~~~~~~~~

Pass order
^^^^^^^^^^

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
^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^

- The staged counts add up to at most ``Ph``, the period loaded at the next
  boundary, so the pacer sends every announced container unless the period is
  cut. The end of a cut period discards the staged counts and ``Ph``.
- Every count moves by at most two a period, and only a disabled flow drops
  to 0 at once.
- A flow that starts from 0 has an idle slot in the period before, because
  ``A`` counts the idle slots of period n+1 and each start takes one.
- While the demand ``R`` exceeds the requested period, flows above their
  minimum are cut by up to two a period and no flow grows beyond its minimum.
  With k flows above their minimum, a shorter period or a flow enabled on a
  full line is reached after about ``(R - Pr) / (2 k)`` periods.

Timing
~~~~~~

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
~~~~~~~~~~~~~~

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

Container data path
-------------------

Containers are built in the core domain and sent in the line domain. The
assembler (``osm_assembler``) takes one slot at a time from the pacer, reads
the flow's descriptor, dequeues the cells and writes the 48 words of the
container into the asynchronous FIFO (``osm_async_fifo``). The lane
transmitter (``osm_lane_tx``) reads the FIFO from the framer's slot strobe and
drives the four lanes. The core side runs ahead of the line and stalls when the
FIFO is full, so in steady state every container waits in the FIFO for its
line slot.

Each FIFO word has 33 bits. Bit 32 is the start flag, which is 1 on header
word 0 only, and bits 31:0 carry the word. The assembler writes exactly 48
words for every container, header first.

Assembler
~~~~~~~~~

The assembler has two parts that work on different containers. The front end
prepares the next container: it takes the slot, reads the descriptor and
dequeues the cells into a set of registers. The word pipeline writes the
current container into the FIFO. When the pipeline decides word 47 of the
current container and the next one is ready, the next one is copied into the
current registers in the same cycle, so word 0 of the new container is decided
in the following cycle and no cycle is lost between containers.

Front end
^^^^^^^^^

The front end raises ``slot_req`` in the cycle after a hand-over and then works
through the slot as the table shows. The tributary read and the dequeues run at
the same time, because they use different ports.

=================== ==========================================================
Container kind      Front end work
=================== ==========================================================
Flow container      Read descriptor word 0 and take ``fill`` from bits 11:2.
                    The valid cell count is the smaller of ``fill`` and 11.
                    Then read word 3 for the tributary number (bits 31:24)
                    and dequeue the valid cells one at a time.
Announcement        Read word 3 of the announced flow. No cell is dequeued.
Plain idle          Nothing is read. Tributary number and count are 0.
=================== ==========================================================

A flow that holds more than 11 cells keeps the rest for its next container.
Because only the assembler dequeues, the valid count in the header is known
before any payload word is written.

With the buffer manager's bounds (``ack`` 4 to 9 cycles after ``req`` rises on
the access port, ``deq_ack`` 2 cycles after ``deq_req`` rises and one dequeue
every 3 cycles) and a slot acknowledged in the cycle of the request, the front
end needs at most this many cycles for a container with 11 cells, counted from
the hand-over:

===================================== ====================
Step                                  Cycle (worst case)
===================================== ====================
``slot_req`` high, ``slot_ack``       0
Fill read acknowledged                10
First dequeue acknowledged            13
Eleventh dequeue acknowledged         43
Next container ready                  44
Hand-over needed by                   47
===================================== ====================

The tributary read is requested in cycle 11 and is acknowledged by cycle 20,
well before the last dequeue. The front end therefore has 3 cycles of margin,
and the assembler writes one container every 48 core cycles while the FIFO
does not stall it. A slot lasts 51.2 core cycles, so the core side stays ahead
of the line. The pacer has its next decision ready 10 cycles after an
acknowledge, long before the front end asks again. If any of these latencies
grows, the front end finishes late and the pipeline waits, which costs
throughput but never corrupts a container.

Word pipeline
^^^^^^^^^^^^^

The pipeline decides one word per cycle while ``fifo_full`` is low. A word is
written into the FIFO four cycles after it is decided.

======= =============================================================
Cycle   Work for the word decided in cycle t
======= =============================================================
t       Classify the word (header, pool word or filler) and count it.
t+1     ``pool_rd_en`` and ``pool_rd_addr`` for a pool word.
t+2     Read in the pool's read mux.
t+3     Select header word, pool data or 0. Update the header CRC.
t+4     ``fifo_wr_en`` with the word.
======= =============================================================

Header words 0 to 2 are formed from the current container registers, which
cannot change before word 47 is decided. The CRC is updated with one 32-bit
word per cycle (``osm_crc16``), starting from ``16'hFFFF`` at word 0, and word
3 carries the result in bits 15:0.

Valid cells are read in dequeue order, four words each. A cell is queued for
release in the cycle after its fourth read reaches the pool, so ``rls_valid``
for the cell rises at least one cycle after the pool has taken the last read.
The release queue holds two cells. The last word of a cell is not decided while
the queue is full, which stalls the pipeline only while ``rls_ready`` stays
low.

Flush
^^^^^

A pulse on ``flow_flush[f]`` sets a pending bit for flow f. Flushes are served
between containers. When the next container registers are free and a flush is
pending, the front end waits until the current container has been decided,
takes the lowest pending flow, clears its bit, reads its fill and dequeues that
many cells. Each cell is released without a pool read. The front end then
returns to slots. A flush pulse that comes while the flow is being flushed sets
the bit again, so cells enqueued after the fill read are discarded by a second
pass. Cells of the flow that already sit in a prepared container are sent.
``flush_busy[f]`` is high while the pending bit of f is set and while f's flush
is being served, and the credit issue skips f meanwhile.

A flush takes about 3 cycles per queued cell, and no container is built
meanwhile. Flushing a flow that holds many cells therefore costs line slots,
which the lanes fill with line idle containers.

Line reset seen by the assembler
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While the line side of the FIFO is in reset, ``fifo_full`` is high and the
pipeline stalls. Up to four words that were decided before ``fifo_full`` rose
reach the FIFO while it is cleared and are dropped. After the release the
pipeline goes on with the container that it was writing. Those words carry no
start flag, so the lanes discard them. The container is lost, and its cells
are released in the normal way because their reads were made. The next
container is complete.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

The FIFO holds 32 words of 33 bits in flip-flops. Each word register has its
own clock gate (``osm_clock_gate``, with ``test_enable`` tied to ``scan_en`` so
that every gated clock runs in shift mode), and the write pointer selects the
gate to open. The lane side reads the word at its read pointer through a
32-way multiplexer.

Pointers are 6 bits, binary inside each domain and Gray coded across it. Each
pointer crosses through ``osm_sync`` (two stages) and one more register that
converts it back to binary. The line side reports empty when the two pointers
are equal. The core side raises ``wr_full`` when it sees 28 words or more,
because up to four words decided before ``wr_full`` is seen still arrive. A
word that would overflow the FIFO is dropped, which the assembler never causes.

Resets at the crossing
^^^^^^^^^^^^^^^^^^^^^^

Each side is reset asynchronously only by the reset of its own domain
(``core_rst_sync_n`` for the write side, ``line_rst_sync_n`` for the read
side). The other domain's reset reaches a side as a level through ``osm_sync``,
so it asserts and releases at clock edges of that side. A side that sees the
other reset clears itself synchronously and stays cleared until the other
reset is released. The core side then holds its write pointer at 0 and reports
full. The line side holds its read pointer at 0 and reports empty.

================= ================================= ================================
Reset             Core side                         Line side
================= ================================= ================================
``core_rst_n``    Reset at once. Write pointer 0.   Empty within 3 ``lclk`` edges,
alone                                               read pointer 0 one edge later.
                                                    Stays empty until the core
                                                    reset has been released for 2
                                                    to 3 ``lclk`` edges.
``lrst_n`` alone  Full within 3 ``core_clk``        Reset at once. Read pointer 0.
                  edges, write pointer 0 one edge
                  later. Stays full until the line
                  reset has been released for 2 to
                  3 ``core_clk`` edges.
Both              Each side stays cleared until     As for the core side.
                  both resets are released.
================= ================================= ================================

An asynchronous reset moves the Gray pointer of its side by several bits at
once, and the other side samples it at any phase. The pointer path has three
stages and the reset path two, and the reset input of the synchronizer changes
before the pointer that the same reset clears. The other side therefore sees
the reset no later than the first moved pointer bit, and a moved pointer is
never used. A synchronous clear happens only while the other side is held in
reset, so its pointer synchronizer is not sampling. To keep this order in the
layout, the two reset crossings (into ``u_line_ready`` and ``u_core_ready``)
must arrive within one destination clock period of the pointer crossings. A
maximum delay of 10 ns on the reset crossings does this with margin.

A reset must stay low long enough for the other side to clear its pointer
before the reset side's synchronizer starts to sample it again. The other side
clears its pointer within 4 of its own clock edges of the assertion, which is
at most 51.2 ns (4 ``lclk`` cycles) or 48 ns (4 ``core_clk`` cycles). Every
reset port must therefore stay low for at least 52 ns. The specification's
minimum of 100 ns covers this. After both resets are released, the first word
that the lane side can read is the first word that the core side writes.

Lane transmitter
~~~~~~~~~~~~~~~~

``fr_slot`` and ``fr_period`` are captured in plain flip-flops with no logic
in front of them. These flops sit on the early branch of the ``lclk`` tree.
``tx_data`` and ``tx_ctl`` come straight from their launch flops, which sit at
the lane pins. The four ``tx_ctl`` flops carry the same value, one per lane,
and must not be merged by synthesis.

If ``fr_slot`` is sampled high at edge k and the strobe is accepted, the
words leave with this timing:

=========== ===============================================================
Edge        Event
=========== ===============================================================
k           ``fr_slot`` and ``fr_period`` captured.
k+1         Strobe accepted, word counter at 0.
k+2         Word 0 chosen from the FIFO head (or the line idle word) and
            registered in the stage register.
k+3         Word 0 launched with ``tx_ctl`` = ``4'b1111``.
k+3+j       Word j launched (j = 1 to 47), fetched from the FIFO at edge
            k+2+j.
=========== ===============================================================

The latency from strobe to word 0 is therefore 3 ``lclk`` cycles. A strobe at
edge k+48 starts the next container at edge k+51 with no gap. ``tx_data`` and
``tx_ctl`` are 0 between containers and while ``lrst_n`` is low.

Choice at a slot
^^^^^^^^^^^^^^^^

At word 0 the lane transmitter looks at the FIFO head and sends the container
there if the head is a start word and the period rule below allows it. In
every other case it sends a line idle container (word 0 ``32'h5000_0000``,
word 3 ``32'h0000_6EE9``, all other words 0) and flips ``idle_toggle`` once.

Whenever the lane transmitter is not reading a container from the FIFO, it
discards head words that carry no start flag, one per cycle. These are the
remains of a container that was cut by a reset or an underrun. A start word is
never discarded.

Period-start hold
^^^^^^^^^^^^^^^^^

A container with the period-start bit (word 0 bit 31) is held at the head
until a slot whose strobe comes with ``fr_period``. Line idle containers are
sent meanwhile. If a slot with ``fr_period`` finds a start word without the
bit, the core is behind the line. That container is sent, and the next
period-start container is sent at the first slot at which it is at the head,
without waiting for ``fr_period``. A slot with ``fr_period`` that finds the
FIFO empty releases the hold in the same way once the lanes have sent a core
container since the last line reset. Only before that first container, after
power-up or ``lrst_n``, does a period-start container wait for ``fr_period``.
A core reset alone leaves the hold as it is. If the hold was released, the
core's first period-start container is sent at the first slot at which it
reaches the head, and the catch-up cuts the core's first period. Otherwise it
waits for ``fr_period`` if it reaches the head before the next slot with
``fr_period``. If that slot finds the FIFO still empty, the container is sent
as soon as it reaches the head, and the catch-up below cuts the core's first
period.

Period catch-up
^^^^^^^^^^^^^^^

A period-start container that goes out late would leave the core behind by the
same number of slots in every later period. The lane transmitter therefore
counts the slots from the last slot with ``fr_period`` to the slot that carries
the late container (``late_slots``, 1 to ``2^PW - 1``), stores the count and
flips ``late_toggle``. Both are reset with the core's counters. The count is held
until the next late start, at least one slot later, so the core reads it
without a handshake once the toggle has passed its two-stage synchronizer.

On each change of the synchronized toggle the pacer moves the last slot of its
current period ``late_slots`` slots earlier, but never below slot 0, and ends
the period at the first slot at or after that one. The rate pass starts at the
first slot at or after the last slot less 79, as it does in a full period. The
next period-start container then reaches the FIFO head in time for the next
``fr_period``. Containers that were due in the cut slots are dropped and counted
in ``DUE_DROPPED``. The containers of the cut period carry slot indices 0 to
the new last slot, and their grant order is the first part of the full
period's order. A report that meets the period boundary in the same cycle is
lost, and the next period start then goes out late and is reported again.

A period in which the pacer applies a report is a cut period, even if the
report comes too late to remove a slot. The cut slots may have carried a
flow's only announcement of its first count or of a count change, so the end
of a cut period does not advance the count pipeline. The pacer keeps ``P``
(``period_cur``), the current and next counts and the sums behind
``ev_due_drop_count``, and discards the staged counts and the ``rc_period`` of
the pass that ran in the cut period. The next period therefore has the same
``P`` and current counts as the cut period, and announces the same next counts
again, in its flow containers and in idle slots for the flows whose current
count is 0. Every count still in the pipeline takes effect one period later
than it would have, so a first count or a count change whose announcement fell
into the cut slots is announced in full before it is used. No count is used
before a full period has announced it. If the period after a cut period is cut
as well, the period after that repeats them once more. After a core reset
whose first period is cut, the first containers go out in period 3.

The rate controller is not told of the cut. Its pass in the following period
runs as usual from the same next counts, and the RATE words, the demand ``R``
and the first flow ``r`` left by the discarded pass stand.

Errors
^^^^^^

=========================== ==================================================
Event                       Action
=========================== ==================================================
``fr_slot`` less than 48    Ignored, and ``error_toggle`` flips.
cycles after the last
accepted strobe
FIFO empty when a word of   Words 0 are sent for the rest of the container,
the container is due        ``error_toggle`` flips, and the late words are
                            discarded up to the next start flag.
Start flag where a middle   Treated as an underrun. The start word stays at
word is due                 the head for the next slot.
=========================== ==================================================

``error_toggle`` changes at most once in any two ``lclk`` cycles, so that
each of its levels lasts at least 25.6 ns (see Counters). After a change the
toggle holds for one cycle, and an event in that cycle waits for the next one.
One event can wait. A strobe held high for up to 48 cycles gives an early
strobe in each cycle after the first, and an early strobe and an underrun can
come in the same cycle. Such a burst is counted in full up to three events in
consecutive cycles (a strobe up to four cycles wide), or two events in one
cycle followed by a quiet cycle. A longer burst loses events. Of n events in
consecutive cycles, (n - 3) / 2 rounded up are lost, so ``LINE_ERRORS`` still
counts at least one event in every two ``lclk`` cycles of the burst.

A toggle that flipped once for each event, one a cycle, would leave levels of
12.8 ns, which can fall between two ``core_clk`` edges whenever ``core_clk``
runs slower than ``lclk``. The core side runs ahead of the line and the
assembler writes a container without gaps once word 0 is written, so an
underrun does not happen in normal operation, and the wide strobe is the case
that matters at the specified clocks.

Register access
---------------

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~

Each side leaves reset through its own reset synchronizer. The handshake is
returned to idle by either reset, and no access is ever carried out twice.

Core reset alone
^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^

``hresetn`` resets the slave. While it is low, ``hreadyout`` is 1 and
``hresp`` is 0, and an access in flight is abandoned. The register engine sees
``fab_rst_n`` low through its synchronizer and raises ``bus_ack`` at once if
it is busy, although the access is not finished. It finishes the work in hand,
including a descriptor access that it has started, and drops ``bus_ack`` only
when the work is done and ``bus_req`` is low. An abandoned write may
therefore take effect or not, and it is never repeated.

The register engine can still copy a request in the first core cycles after
the slave's reset, before its synchronizers show the reset. The slave's
request fields (``bus_write``, ``bus_addr`` and ``bus_wdata``) therefore have
no reset and are not loaded while the slave is in reset, so that such a
request is copied exactly as the slave raised it. The slave's ``core_ready``
synchronizer has no reset either, because ``core_ready`` is a level that the
core drives. It keeps following the core through a fabric reset, and the
first access after the reset reads the core's real state.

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
^^^^^^^^^^^

With both resets together the core behaves as after a core reset alone, and
the slave answers core registers with ERROR until it sees ``core_ready``.

ERROR rules
~~~~~~~~~~~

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
``CTRL`` write with flush            the flow is enabled, or the write sets enable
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
for one cycle, in the same cycle in which the quota changes.

Counters
~~~~~~~~

The ten counters are 32 bits wide and wrap around. A core reset clears them
all, and a write of any value to a counter clears that counter alone. A clear
wins over an event in the same cycle. A read returns the value in the cycle in
which the register engine decodes the access.

``DUE_DROPPED`` adds ``ev_due_drop_count`` for each ``ev_due_drop`` pulse, and
the other core counters add one for each pulse of their event. ``LINE_IDLE``
and ``LINE_ERRORS`` count changes of the lanes' ``idle_toggle`` and
``error_toggle`` after a two-flop synchronizer. Each level must therefore last
at least two ``core_clk`` cycles, which one change per container easily
meets for ``idle_toggle``. ``error_toggle`` changes at most once in two
``lclk`` cycles, so its levels last at least 25.6 ns, which is more than two
``core_clk`` cycles at the specified 12.0 ns. The count holds for every
isolated event for any ``core_clk`` period up to about 24 ns, where one core
period plus the synchronizer's aperture still fits in a level. Changes within
three ``core_clk`` cycles after a core reset are not counted, so a toggle that
is 1 when the core leaves reset is no event. A line reset alone moves neither
toggle.

Floorplan
---------

The outline is 2:1 with its long side on the south edge, where the framer,
the aggregator and the fabric sit. Utilization is standard-cell area without
taps, fill and decap, plus macro area, over the core area. The spare cells and
their tie cells count as standard cells. The own utilization check
(``scripts/utilization.py``) measures it so and accepts 42% to 48% around the
target of 45%. The nine macros take 2.398 mm2 in both configurations.
Coordinates below are die coordinates.

Outline of ``osm_top``
~~~~~~~~~~~~~~~~~~~~~~

In the trial placement at 32 flows (run record Trial placement) the placed
logic takes 0.423 mm2, so a core of 6.307 mm2 (3,551 by 1,776 um, in a die of
3,571 by 1,787 um) gives 44.7%, against the target of 45%. The layout of
commit 4c5d4f6 holds 45.39% in it (own utilization check).

Outline of ``osm_top_64``
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline of ``osm_top_64`` is sized from the placed count of the trial
placement at 64 flows (run record Trial at 64 flows), taken at detailed
placement before the clock trees. Its 56,760 standard cells take 0.6631 mm2
and its 637 spare cells 0.0066 mm2. From detailed placement to the final
layout the cells of ``osm_top`` grew by 6.5%, from 0.4346 to 0.4630 mm2, with
the clock trees and hold repair (own utilization check on the placed DEF of
``osm_top`` and on its release 2.0 layout). The final cells of
``osm_top_64`` are therefore expected to take about 0.713 mm2, and the
outline follows from that:

========================================= ==================================================
Step                                      ``osm_top_64``
========================================= ==================================================
Cells and macros, expected final          0.713 + 2.398 = 3.112 mm2
Core at 45%                               6.915 mm2, 3,719 by 1,859 um at 2:1
Core in whole sites and rows              8,100 sites by 685 rows, 3,726.00 by 1,863.20 um,
                                          6.942 mm2
Utilization at detailed placement         44.19%
Utilization expected in the final layout  about 44.8%
Die                                       3,746.24 by 1,874.08 um, 7.021 mm2
Die area goal                             at most 7.200 mm2, which leaves 2.5%
========================================= ==================================================

The site count (0.46 um a site) is rounded up to 8,100, and 685 rows (2.72 um
a row) come nearest to 2:1. The die adds the margins of ``osm_top``, 10.12 um
at the west and east and 5.44 um at the south and north. The utilization at
detailed placement is the own check's figure on the trial's DEF.

Bands and macros
~~~~~~~~~~~~~~~~

================== ============================================================
Band               Contents
================== ============================================================
South, 700 um      All logic, under the pins that it serves: AHB slave at the
(``osm_top``) or   west end, ingress and buffer manager, the read mux and its
800 um             capture register at the pool's centroid, pacer and assembler,
(``osm_top_64``)   then FIFO and lane transmitter toward the lane pins.
Macro row 1        P0, P1, L0, P2, P3, mirrored so that the read port (port 1,
                   on the macros' north edge in their views) faces the logic.
Channel 60 um      Row 1's write ports and row 2's read ports.
Macro row 2        D, P4, L1 (above L0), P5, mirrored as row 1.
North, 118 um or   Row 2's write ports, along the core edge.
108 um
================== ============================================================

The macro stack above the logic band has a fixed height, so the band takes what
the core height leaves. The stack is macro row 1, the 60 um channel, macro row
2 (450.6 um) and a north corridor of at least 100 um. Row 1 takes 447.7 um in
``osm_top`` and 444.3 um in ``osm_top_64``, because each macro's top edge is
set 0.8 um above a multiple of 6.9 um (below). The band's depth, the
configuration's logic band setting, is the core height less the stack, rounded
down to 50 um:

=========================================== ============== ==============
Figure                                      ``osm_top``    ``osm_top_64``
=========================================== ============== ==============
Core height                                 1,776.16 um    1,863.20 um
Stack with a corridor of 100 um             1,058.3 um     1,054.9 um
Core height less the stack                  717.9 um       808.3 um
Logic band depth                            700 um         800 um
North corridor                              117.9 um       108.3 um
Cells and spares at detailed placement      0.4346 mm2     0.6697 mm2
Cell density of the band at that stage      17.5%          22.5%
=========================================== ============== ==============

The density is the cells' area over the core width times the band's depth, from
the placed DEF of ``osm_top`` and of the trial at 64 flows. A band deepened
with its content, 54% more cell area, would need about 1,080 um, and the stack
would then end about 270 um beyond the core's north edge. The band of
``osm_top_64`` therefore grows in width, by the 175 um of the wider core, and
in density. The pacer and the ingress writer, about twice their size in
``osm_top``, are placed by the data flow toward their pins.

Macros stand 60 um apart, and the rows are centred, about 62 um
(``osm_top``) or 149 um (``osm_top_64``) from the core's west and east edges,
so no row piece is shorter than 14 um and every row gets taps. Each macro's
top edge lies 0.8 um above a multiple of 6.9 um, which keeps its pins on the
routing grid. Soft placement blockages cover the macro rows and the channels,
so that the placer keeps logic in the south band.

Pins
~~~~

All pins, 198 in ``osm_top`` and 200 in ``osm_top_64``, are on met2 along the
south edge in the frozen order: test port, AHB-Lite, client bus with
``core_clk`` and ``core_rst_n`` at its east end, lanes 0 to 3 (each as
``tx_data[8i+3:8i]``, ``tx_fclk[i]``, ``tx_data[8i+7:8i+4]``, ``tx_ctl[i]``),
then ``lclk``, ``lrst_n``, ``fr_slot`` and ``fr_period``. The order is the
same in both configurations, with one more bit in ``cli_flow`` and in
``cli_credit_flow`` in ``osm_top_64``.

Each group starts at its configuration's setting (section Configurations),
and its pins follow at a fixed pitch: 10.0 um for the test port, 7.36 um for
AHB-Lite, 12.88 um for the client bus, 5.52 um within a lane with the lanes
120 um apart, and 11.04 um for the line. The starts follow one rule, which
keeps each group above the logic that it serves:

- The test port and AHB-Lite start at 20 and 260 um, at the west end, in both
  configurations.
- The client bus ends about 30 um west of the core's middle, so that
  ``core_clk`` enters next to the middle, where its tree starts. Its last pin
  is at 1,755.4 um against a middle of 1,785.7 um in ``osm_top``, and at
  1,841.1 um against 1,873.1 um in ``osm_top_64``.
- Lane 0 and the line keep the distance of ``osm_top`` from the core's east
  edge, 661.3 and 141.3 um, rounded to 5 um, so that they stay beside the
  lane transmitter and the framer capture. In ``osm_top_64`` they start at
  3,075 and 3,595 um.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use met1 to met4. The power grid has met1 rails, met4 straps and met5
straps, because met5 carries the chip's power. Each macro's met4 ring is
reached from the met5 straps. Static IR drop must stay within 3% per rail
with 3 mW for each SRAM.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the logic drew about 47 mW at tt, which at 1.80 V and
83.3 MHz is a switched capacitance of about 176 pF a cycle. Release 1.2's
clock gating lowers that (section Power), and the floor stays where release
1.1 set it. The block holds at least ten times that,
1.76 nF, in the kit's decap cells (``sky130_fd_sc_hd__decap_3`` to ``_12``).
A ``decap_12`` has 6.7 um2 of thin-oxide gate, about 56 fF at 8.3 fF/um2, and
the narrower cells have less in proportion.

The decap cells are placed after global routing and its repair and before
detailed routing, so the router routes round them and no wire has to move for
them. They go into alternate rows of the logic band, where the logic draws its
current. In those rows a gap under 24 sites stays free, and a longer gap keeps
8 sites free at each end, next to the logic. The other rows and the ends of
every gap keep room for post-route repair buffers and antenna diodes. The spare
cells are placed before global routing, so they hold their sites before any
decap goes in. In the layout of ``osm_top`` of commit 4c5d4f6, 44,387 decap
cells (2.10 nF) fill 29.8% of the band's free sites. The macro rows, the
channel and the north corridor hold no decap, because no logic stands there.
The flow stops if the decap falls under 1.76 nF.

Clock trees
-----------

The three trees are built by the flow's clock-tree stage from a fixed plan
(``flow/clock_plan.tcl``), not by the tree builder. Every cell of a tree is a
clock cell of the kit: the clock inverters ``clkinv_4`` and ``clkinv_16``, the
clock buffers ``clkbuf_2`` to ``clkbuf_16``, the clock delay cells
``clkdlybuf4s15`` to ``clkdlybuf4s50`` and the clock gates ``sdlclkp_4``,
besides the lanes' forwarding cells. Each stage has a name prefix, so that a
path through the tree reads as its plan (``clk_root_*``, ``clk_trunk_*``,
``clk_spine_*``, ``clk_tap_*``, ``clk_branch_*``, ``clk_leaf_*``, ``clk_drive_*``,
``clk_pad_*``).

Stages of ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~

A pair is a ``clkinv_4`` driving a ``clkinv_16`` beside it. Pairs stand
wherever a net runs far, because a pair passes both edges through the same
two inverter types and so adds almost no duty-cycle distortion, where a chain
of buffers of one polarity lengthens the high phase at every stage.

============== ==================== ====================================================
Stage          Cells                Place and load
============== ==================== ====================================================
Root           3 pairs              At the ``core_clk`` pin: one for each side of the
                                    logic band, which also feeds the pacer's three large
                                    gates on that side of the pin, and one for the trunk
Centre         2 pairs a side       Between the pin and the side's centroid: one feeds
                                    the spines, one the small gates' pairs
Band spines    pairs                At the side's centroid, along the south and north
                                    halves of the band, west and east, with a repeater
                                    pair every 700 um
Gate pairs     pairs                One for each group of up to 16 small register gates
                                    (the ingress writer's 32 and the FIFO's 32)
Taps           ``clkbuf_16``        On the spine's line, up to 4 branches each
Branches       ``clkbuf_16``        Up to 5 leaves within 600 um
Leaves         ``clkbuf_16``        Up to 20 registers within 220 um
Gate drives    ``clkbuf_16``        Beside each register gate, up to 2 loads each: the
                                    gate's leaves, or for a pacer gate its taps, branches
                                    and leaves
Trunk          pairs                In the gap between pool bank 1 and the link tables:
                                    the foot at the top of the band, the channel pair
                                    and the north pair (section Plan figures from the
                                    layout)
Upper spines   pairs                From the foot along the macros' read edge, and from
                                    the channel pair along the channel and the north
                                    corridor, with a repeater pair every 700 um
SRAM gates     ``sdlclkp_4``        On their spine, each driving its macro pin alone
Pads           delay cells          Ahead of a branch, a small gate, a leaf or an SRAM
                                    gate that arrives early
============== ==================== ====================================================

A register reached through the band therefore passes a root pair, a centre
pair, a spine pair, a tap, a branch and a leaf. A register behind a small gate
passes a root pair, a centre pair, a gate pair, the gate, its drive and a
leaf, and one behind a pacer gate passes a root pair, the gate, its drive, a
tap, a branch and a leaf. The three routes have six stages each, so they
arrive together before any pad. An SRAM gate is reached through the trunk in
five to nine pairs.

The sizes follow from the transition limit below. At ss the kit's ``clkinv_16``
reaches 0.22 ns of output transition at about 210 fF and ``clkbuf_16`` at about
140 fF. With the flow's 0.215 fF/um for clock wires on met3, a pair can drive
about 800 um of wire and a few inputs, and a ``clkbuf_16`` about 500 um. In
``osm_top`` the logic band is 1,560 by 700 um and holds 7,400 sinks, which
gives about 220 leaves, 44 branches and 14 taps. The upper spines reach up to
1,950 um from the gap, so they need a repeater pair every 700 um. At roughly
0.35 to 0.45 ns a stage at ss, six stages give an insertion of about 2.4 ns,
and the pads then bring every branch to the latest one, which adds 0.2 to 0.4
ns. The plan keeps the 3.2 ns target, 0.3 ns under the specification's 3.5 ns,
so that a later change can add a stage.

After the tree is placed, the flow times it on placement wires at ss and pads
every branch and small gate that arrives more than 0.12 ns before the latest
one, then every leaf more than 0.15 ns early, with the delay cell whose delay
is nearest to the shortfall (``clkbuf_2``, ``clkdlybuf4s15_1``,
``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``). Each SRAM gate is then landed on
the mean arrival of the registers that talk to its port, by up to three delay
cells ahead of the gate. It is balanced again on the global routes.

Plan figures from the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan reads the placed macros and the core by query and derives its
layout figures from them, so one plan serves both outlines. The rules and
their values, in die coordinates, are:

================ ============================================================ =========== ==============
Figure           Rule                                                         ``osm_top`` ``osm_top_64``
================ ============================================================ =========== ==============
Trunk column x   Middle of the gap between pool bank 1's east edge and link   1,528 um    1,615 um
                 table L0's west edge, rounded to 1 um
Band top y       Lowest macro edge of row 1, rounded down to 50 um            700 um      800 um
Trunk foot y     Band top less 60 um                                          640 um      740 um
Channel pair y   Middle of the channel, from row 1's top to row 2's bottom,   1,185 um    1,280 um
                 rounded to 5 um
North pair y     Middle of the north corridor, from row 2's top to the        1,700 um    1,800 um
                 core's top, rounded down to 50 um
Corridor floor y Middle of row 2, rounded down to 100 um. Sinks above it      1,400 um    1,500 um
                 belong to the north corridor's spine.
================ ============================================================ =========== ==============

For ``osm_top`` the rules give the values that release 2.0 fixed in the
plan. The values of ``osm_top_64`` are those that the clock-tree stage
reported for the trial at 64 flows (run record Trial at 64 flows).

Net bounds and the derivative's plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 64 flows the band is 3,726 um wide and 800 um deep, with 11,180 sinks,
and each side's centroid lies about 900 um from the ``core_clk`` pin. Built
by the release 2.0 plan unchanged, the trial's ``core_clk`` tree arrived up to
3.41 ns at ss (target 3.2 ns) with 0.58 ns of skew, and 73 tree pins read
over the 0.22 ns transition limit, up to 0.35 ns (run record Release 3.0
layout). The plan therefore bounds each net by length, with limits that the
``osm_top`` tree already keeps, so that ``osm_top`` builds the same tree:

- A root pair's net reaches at most 900 um towards its side's centre pair.
  Where a side's large gates would stretch it past 900 um, they hang on the
  trunk's root pair, whose net passes them.
- A side's gates pair whose net would span more than 700 um is split in two.
- A buffer beside a gate takes two loads only if both lie within 400 um of
  the gate. A tap of a gate's tree that lies further out stands a third of
  the way from its branches towards the gate, where the tap's net and the
  buffer's carry about equal wire.
- In the band, a spine's loads beyond its first segment hang on a second pair
  beside the first, fed from the same net, where all of them lie within
  1,000 um. They then sit no deeper than the rest of the band, where a
  repeater pair would add a pair's delay that every other branch is padded
  to.
- A gate whose registers are reached through branches is balanced by its
  branches only, so that the gate and its branches are never both padded.
- Every net is bounded by its load once the plan is placed, because where
  placement spreads a group's sinks its net can carry more wire than its
  driver takes within the limit. Each net that a planned buffer or pair
  drives is timed on placement wires at ss, and one whose slowest pin reads
  over 0.18 ns is split: a twin of its driver, fed from the same net and so
  at the same depth, takes half of its loads by region. A twin is added only
  where the feeding net reads at least 0.03 ns under the bound or can itself
  be split; where it cannot, the planned buffers among the net's loads move
  a quarter of the way towards its driver, as does the single load of a net
  that has one. The rounds repeat until no net is over the bound, at most
  eight times. On the release 3.1 layouts sign-off's extraction read up to
  0.03 ns more than this estimate on such nets, so the bound stands that far
  under the 0.22 ns limit. The nets that stay over it are the ``core_clk``
  port, the root pairs' nets, which the port feeds, and in ``osm_top_64``
  the pacer's gates and nets below them, whose gates have no room for
  another input; on sign-off's extraction they read under the limit
  (section Tree figures).

``osm_top_64`` also sets these values of the plan (``flow/config/osm_top_64.tcl``):

=================================== ============ ============== ==============================================
Setting                             ``osm_top``  ``osm_top_64`` Reason
=================================== ============ ============== ==============================================
Band spine start from band middle   centroid     at most 700 um The side centroid lies 903 um (west) and
                                                                910 um (east) out, so the centre pair's net
                                                                ran over 700 um of wire
Centre pair reach (west, east)      0.8, 0.5     0.9, 0.6       The centre pair then stands near the spine
                                                                start, with a root net of up to 950 um
Root net reach                      900 um       950 um         As above
Branches on a band tap              4            3              The denser band's tap nets read up to 0.25 ns
Leaves on a band branch             5            4              Likewise for its branch nets
Spine segment                       700 um       600 um         The channel spine's far segments
Small gates on one gates pair       16           24             Fewer pairs on the west side's gate feed
=================================== ============ ============== ==============================================

With these values, on the layout of commit 4c5d4f6, the own clock-tree check
reads an insertion of 3.174 ns and 0.460 ns of skew at ss over every
``core_clk`` sink, and no tree pin exceeds 0.22 ns at ss on sign-off's
extraction (run record Release 3.2).

``lclk`` and ``hclk``
~~~~~~~~~~~~~~~~~~~~~

``lclk`` has a root pair at its pin and a spine along the band westward with a
repeater pair every 600 um, which carries taps for the framer's leaf, the
four lanes' leaves and the leaves of the FIFO's read side. The lanes' leaves
are kept as they were: each lane's nine launch flops and its forwarding cell
hang on one ``clkbuf_8`` placed among them. Pads land every leaf, the lanes'
and the framer's among them, on the latest one. ``hclk`` has a root pair at its
pin that drives taps for its leaves and its two gates.

Tree figures
~~~~~~~~~~~~

On the layout of ``osm_top`` of commit 4c5d4f6, the own clock-tree check
measures the trees on extracted wires with derates, over every sink:

========= ====== ========= ============ ============ ============ =====================
Clock     Sinks  Corner    Earliest, ns Latest, ns   Skew, ns     Target (skew, insertion)
========= ====== ========= ============ ============ ============ =====================
core_clk  7,425  ss        2.474        2.814        0.340        0.6, 3.2
core_clk  7,425  ff        0.911        1.060        0.150        0.6, 3.2
lclk      160    ss        1.816        2.215        0.399        0.5, 2.7
lclk      160    ff        0.677        0.862        0.185        0.5, 2.7
========= ====== ========= ============ ============ ============ =====================

The ``core_clk`` sinks are 7,407 registers, 64 of them spare flip-flops, and
the 18 SRAM clock pins, and ``lclk`` has 160 registers, 4 of them spares.
The four ``tx_fclk`` ports arrive within 0.028 ns of one another at ss and
0.009 ns at ff. The trees hold 1,041 cells, all of them clock cells: 680
``clkbuf_16``, 48 pairs of ``clkinv_4`` and ``clkinv_16``, 87 clock gates, 92
clock delay cells (the lanes' eight forwarding and drive cells among them),
77 ``clkbuf_2`` pads, 5 ``clkbuf_8`` lane and framer leaves and the 4
``clkbuf_4`` port buffers of ``tx_fclk``. On sign-off's extraction the
slowest tree pin reads 0.2015 ns at ss, 0.1238 ns at tt and 0.0945 ns at ff
against the 0.22 ns limit (``make clock-slew``), and the 64-flow tree's
0.2136, 0.1302 and 0.1007 ns. On the layout of commit f61af43 the
planned stages arrived at ss as follows (flow's extraction with maximum RC,
rising edge, derated):

==================== ===== =============== ==================
Stage                Cells Output, ns      Largest transition
==================== ===== =============== ==================
Root pairs (band)    2     0.59            0.21
Centre pairs         4     0.98 to 1.04    0.16
Band spine pairs     5     1.35 to 1.44    0.17
Taps                 14    1.66 to 1.82    0.19
Branches             44    2.21 to 2.50    0.19
Leaves (band)        217   2.55 to 2.88    0.19
Gated leaves         228   2.58 to 2.84    0.20
Trunk foot pair      1     0.96            0.14
Trunk channel pair   1     1.34            0.14
SRAM gate clock pins 18    2.10 to 2.45    0.14
SRAM clock pins      18    2.43 to 2.77    0.13
==================== ===== =============== ==================

The routed layout is drawn in ``doc/images/osm_top_clocks.png``
(``scripts/clock_picture.py``), with the nets under each rule and the cells
by stage.

Clock routing rule
~~~~~~~~~~~~~~~~~~

Every clock net above the leaves routes on met3 and met4 under a non-default
rule. The root nets, trunks and spines (nets whose name holds ``_trunk`` or
``_spine``) take ``clock_trunk``, double width and double spacing (0.6 um and
0.6 um), and the other nets above the leaves take ``clock_branch``, double
spacing at the default width. A leaf net, one that reaches a register, an SRAM
pin or a port, keeps the default rule, because its wire is short and its pins
are dense. The rules are assigned at global routing, so the global router
reserves their tracks, and global routing leaves no overflow with them.

``make clock-rule`` reads the final DEF, traces the trees from the clock
ports, and fails where a net above the leaves has no rule, where a rule's
spacing on met3 or met4 is under twice the layer's minimum, where a trunk or
spine rule lacks the double width, or where any other wire, via or special
wire on met3 or met4 comes closer to the net than the rule's spacing. Segments
that the router tapers at a pin are checked at the default spacing. A
metal-only change routes with the rule in force and runs the same check on its
DEF (integration notes, Metal-only changes).

The router keeps the rule's spacing almost everywhere, but not always: on the
first routed layout of ``osm_top_64`` one met3 wire of a signal net ran
0.520 um from a band trunk over 27 um. A configuration may therefore set
``RULE_REPAIR`` in its build settings, and its flow then repairs the routed
layout before fill. Neither configuration sets it, and on both layouts of
commit 4c5d4f6 the own clock rule check finds no other wire inside a rule's
spacing. The same check, run on the antenna repair's DEF, lists the signal
nets that come inside a rule's spacing, and
fails on anything that rerouting cannot cure (a special net, a macro pin or
another net under a rule inside the spacing, or a net without its rule). The
metal-only change then routes those nets again, with every other net held
and the nets under a rule drawn wider by the rule's extra spacing, together
with the signal nets whose met2 to met4 wiring lies within 1 um of theirs, so
that a via landing beside a clock net has room to reach its minimum area. It
stops on any router violation on those nets, on any place of them under a
rule's spacing, and on any routing or antenna fault of the whole layout, and
fill takes the repaired database. With no such net, the routed database goes
on unchanged.

Clock transition
~~~~~~~~~~~~~~~~

Sign-off limits the transition at the clock pins to 0.15 ns at tt. The kit's
clock buffers and inverters have 1.5 to 1.6 times their tt transition at ss at
the trees' loads, so each mode's constraints limit the transition on clock
paths to 0.15 x 1.5 = 0.22 ns (``set_max_transition 0.22 -clock_path``), and
the tree is built to meet that at ss. ``make clock-slew`` reads the transition
at every pin of every tree (buffers, inverters, delay cells, gates, forwarding
cells and sink clock pins) at ss, tt and ff in every mode, with sign-off's
parasitics where they are newer than the layout, and fails where one is over
the mode's limit.

On the layout of ``osm_top`` of commit 4c5d4f6, with sign-off's parasitics,
the largest clock-path transition is 0.2015 ns at ss (the input of
``clk_trunk_band_west_0``, the west side's centre pair, at the end of the
root pair's net), 0.1238 ns at tt and 0.0945 ns at ff, in every mode, so no
tree pin exceeds the limit (run record Release 3.2).

Duty cycle
~~~~~~~~~~

The macros launch their read data from the falling edge of their clock, so
each SRAM read has half a cycle from the falling edge to the capture register.
A falling edge that comes late at the pin shortens every such path by the same
amount. The worst read at ss kept +1.59 ns of setup slack in release 1.3
with the macro delay derated by 2.49, which is itself an estimate. The block
therefore requires a duty cycle of 45% to 55% at its ``core_clk`` and ``lclk``
pins: a falling edge up to 0.6 ns (``core_clk``) or 0.64 ns (``lclk``) early or
late, which leaves most of that slack to the macros' unknown timing. No
register of the block works on a falling edge, and the framer's use of the
forwarded clocks is given in the integration notes.

The functional constraints hold the half-cycle paths to it. Every path between
opposite edges of ``core_clk`` carries 0.36 + 0.6 = 0.96 ns of setup
uncertainty and 0.05 + 0.6 = 0.65 ns of hold uncertainty, and every such path
of ``lclk`` 0.384 + 0.64 = 1.024 ns and 0.69 ns. The test modes take the same
45% to 55% of their 50 ns period from the tester (4.0 ns and 2.55 ns).

The trees themselves also shift the falling edge against the rising one.
``make duty-cycle`` measures that distortion, the high phase at a pin less the
high phase at the clock port, at every SRAM clock pin, every register on a
falling edge and every ``tx_fclk`` port at ss and ff, and fails beyond
0.25 ns.

On the layout of ``osm_top`` of commit 4c5d4f6 the distortion is, in ns
(negative where the high phase at the pin is shorter than at the port):

============================ ======== ======== ======== ========
Pins                         Worst ss Best ss  Worst ff Best ff
============================ ======== ======== ======== ========
SRAM clock pins (18)         -0.145   -0.029   -0.045   +0.001
``tx_fclk`` ports (4)        -0.091   -0.087   -0.026   -0.024
Registers on a falling edge  none     none     none     none
============================ ======== ======== ======== ========

A falling edge that comes early helps the SRAM reads, which then have more
than half a cycle. With the 0.6 ns allowance between opposite edges the worst
read at ss keeps +0.94 ns of setup slack (integration notes, SRAM access
budget).

Power
-----

The power goal is at most 85 mW at tt (1.80 V, 25 C) in the bench's workload
run (``+test=workload +seed=1``), as sign-off's power group measures it from
the routed layout's extraction and that run's gate-level activity, with 3 mW
added for each SRAM by the limits, in both configurations. Release 1.1 of
``osm_top`` drew 113.2 mW there. The goal is the project's own and stands in
its sign-off configuration.

Where release 1.1's power went, from sign-off's power group (run record
Power report of release 1.1):

======================================== ======= =====================================
Class                                    mW      Note
======================================== ======= =====================================
SRAM clock pins (Liberty)                38.50   13.81 pJ an edge (512x32), 9.39 pJ
                                                 (8x1024), on every edge of both
                                                 pins, selected or not
SRAMs' own power from the limits         27.00   9 x 3.0 mW
Flip-flops                               26.52   about 3.9 uW each, nearly all
                                                 their clock pins
Clock trees                              16.14
Other logic                              4.92
Leakage                                  0.14
Total                                    113.22
======================================== ======= =====================================

The goal follows from the rates at which the workload selects each SRAM port
and raises each register group's enable. A pool port is selected in 0.116 to
0.121 of the core clock cycles, a link port in 0.185 to 0.193 and the
descriptor ports in 0.370 (write) and 0.425 (read). Gating each port's clock
on its select removes the other cycles' two edges: 32.2 mW. Four register
groups whose enable is high in under 4% of the cycles hold 2,432 flip-flops,
and gating them removes about 10.9 mW by the kit's clock-pin energy. That
gives about 70 mW. The goal of 85 mW leaves 15 mW for the distance between
this estimate and the measured figure, and for busier traffic than the
bench's: at full line load a link port is selected in about 0.43 of the cycles
and a pool port in one in seven, which adds about 2.2 mW.

SRAM port gating
~~~~~~~~~~~~~~~~

In each SRAM wrapper, port 0's clock passes through its own clock gate
(``u_clk0_gate``) enabled by the wrapper's write enable, and port 1's through
another (``u_clk1_gate``) enabled by the read enable: 18 gates. The macro's
chip selects are the inverses of the same enables. The gate is
``osm_clock_gate``, the kit's ``sky130_fd_sc_hd__sdlclkp``: a latch, open while
the clock is low, holds the enable or the test enable, and the clock passes
while the latch holds 1.

A gate therefore opens for the cycle whose rising edge finds the port's select
high. The macro gets one clock pulse in each cycle in which its port is
selected, and none in the others. The macro samples its chip select, address
and data on the rising edge of its own clock, does nothing on an edge with the
chip select high, and changes its read data only after a selected edge. An
unselected cycle without a pulse leaves the macro as an unselected cycle with
a pulse did in release 1.1: no write, no read, and the last read data held,
which the logic takes only in the cycle after its read. No access is lost,
because the select that opens the gate is the one that the macro samples at
the same edge, and none is added, because the gate passes no pulse without
it. The select must settle before the rising edge at the gate's clock pin, a
little earlier than at the macro pin; sign-off's timing checks it as the
gate's setup.

The gate's own test enable is tied low. The wrapper's test enable
(``scan_en``) holds both selects inactive instead, so each gate's enable is
its select AND NOT ``scan_en``. In ``shift`` the macros therefore see no clock
edge and no access while the chains shift. In ``func`` and ``capture``
``scan_en`` is 0 and each gate follows its select. ``test_mode`` plays no part
in the gates. The scan swap of the flow ties every other gate's test enable to
``scan_en`` and leaves a gate that drives a macro's clock pin as the RTL ties
it.

Each gate drives its macro pin alone and stands beside it. With the macros
mirrored, ``clk0`` is on the west edge near the north corner and ``clk1`` on
the south edge near the east corner (east edge for the link macros), so the
port 0 gates stand in the gaps beside the channel (row 1) and the north
corridor (row 2), and the port 1 gates under the read edge or beside the link
column. The flow places each gate by its pin's name, just outside the macro's
10 um halo, and stops if a gate ends farther than 30 um from its pin.

Register gating
~~~~~~~~~~~~~~~

Each group below has one clock gate (``osm_clock_gate``, test enable
``scan_en``), enabled by the group's existing enable. The registers keep their
own load conditions, so in a cycle where the gate is open and a register's
condition is false, the register holds as before.

============================= =========== ============== =================================== =========
Group                         Flops in    Flops in       Gate enable                         High in
                              ``osm_top`` ``osm_top_64``
============================= =========== ============== =================================== =========
Pacer accumulators            544         1,152          boundary, ``ST_ADD`` or a grant     3.6%
Pacer current and next counts 832         1,664          advance (a period boundary not cut) 0.03%
Pacer staged counts           416         832            the rate pass's count write         0.9%
Credit state, one gate a flow 640         1,280          an event that names the flow, or    1.2%
                              (20 each)   (20 each)      its flush applying                  (each)
============================= =========== ============== =================================== =========

The enables' rates are those of the workload run of ``osm_top``. The counts
of ``osm_top_64`` are those of the trial placement at 64 flows (section
Estimate for osm_top_64). The event counters (320 flops, 2.0%) are left free:
ten gates for about 1.4 mW, with the goal met without them. The FIFO's 32
word registers were gated before release 1.2, on their write pointer.

Gating check
~~~~~~~~~~~~

``make gating-checks`` binds ``tests/osm_gating_checks.sv`` into the RTL. In
every cycle it compares the pulses at each macro's clock pins with the port's
chip select, and requires no pulse and no select while the test enable is
high. It compares the pulses of every gate with its enable and test enable,
and the pacer's and each flow's gated clocks with reference enables written
from the table above. In the gating bench's shift cycles the register gate
must pass every edge and the SRAM gates' own test enables must stay low. It runs on the bench's workload and on a gating bench of its
own (``tests/osm_gating_tb.sv``: both wrappers and a gate, with the test enable
low, high and changing between cycles, and a write and read back through each
gated port). It fails on a copy of the RTL with a write gate held open and on one with
release 1.2's wrapper, whose gates pass the clock in shift
(``make gating-checks-selftest``), and on each of the two gating mutants that
survived sign-off's draw (``make gating-checks-survivors``).

Estimate for ``osm_top_64``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of ``osm_top_64`` is estimated per class before its layout, from
sign-off's power group on the release 2.0 layout of ``osm_top`` (whole
sign-off of commit f61af43, run record Release 2.0 layout), which measured
69.97 mW at tt in the workload run. Each class is scaled by what grows with
the flow count:

- The nine SRAMs carry the same line traffic, so their class stays as it is.
- The flip-flops are scaled group by group. The four gated groups, whose
  clock pins see few edges, take 0.001 to 0.15 uW a flop in ``osm_top``.
  Every other flip-flop is free and takes 3.32 uW on average, nearly all of
  it at its clock pin. Each group's power per flop in ``osm_top``, times its
  flops in the placed DEF of the trial at 64 flows (run record Trial at 64
  flows), gives the group's estimate. ``scripts/flop_power_scale.py`` made
  these counts from the run's per-instance power and the placed DEF of both
  configurations.
- The clock trees and their gates scale with their sinks. The ``core_clk``
  sinks are every flip-flop but the 253 on ``lclk`` and ``hclk``, which do
  not depend on ``NUM_FLOWS``, plus the 18 SRAM clock pins: 7,419 in
  ``osm_top`` and 11,180 in ``osm_top_64``.
- The combinational class scales with the standard cells other than
  flip-flops at detailed placement: 28,674 in ``osm_top`` and 45,443 in
  ``osm_top_64``.
- Leakage (0.14 mW) lies inside the classes above, and 0.143 mW of it is the
  macros'. The standard cells' share, scaled with their area (1.54 times),
  adds nothing at this precision.

=============================== ============= ======================== ==============
Class                           ``osm_top``,  Scaled by                ``osm_top_64``,
                                mW                                     mW (estimate)
=============================== ============= ======================== ==============
SRAMs (27.0 mW from the limits) 33.43         same traffic             33.43
Flip-flops, gated groups        0.13          2,432 to 4,928 flops     0.28
Flip-flops, free                17.33         5,222 to 6,487 flops     21.52
Clock trees and gates           13.11         7,419 to 11,180 sinks    19.76
Combinational                   5.97          28,674 to 45,443 cells   9.46
Total                           69.97                                  84.45
=============================== ============= ======================== ==============

The estimate is about 84.5 mW against the goal of 85 mW, a margin of about
0.5 mW. The release 3.0 plan expected about 80 mW, because it took every new
per-flow register to be gated. Of the 1,233 functional flip-flops that
``osm_top_64`` adds outside the gated groups, 614 are in the pacer's arbiter
tree, 320 hold the quotas, and 256 are eight one-bit registers of each of
the 32 more flows (enable, flush request, three flush steps, eligibility,
round-robin mask and announcement). The 1,233 take about 4.1 mW. Note that every leaf of the trees is a ``clkbuf_16``
whatever its load (the five ``clkbuf_8`` leaves of the lanes and the framer
aside), so the trees' power follows the number of leaves. The scaling by
sinks holds only if the leaves of ``osm_top_64`` fill as well as those of
``osm_top``. The measured figure of the first sign-off of ``osm_top_64``
was to decide the goal. Sign-off measures power from the workload run on the
final netlist, and at 64 flows that run misses on the locked 32-flow pacer
vectors, so the sign-offs of the release 3.0 and 3.1 layouts have no power
figure and the goal stays open (run record Release 3.0 sign-off of
osm_top_64). The layout of commit 4c5d4f6 has 1,652 tree cells against the
1,041 of ``osm_top``, 1.59 times as many, where the estimate assumed the 1.51
times of its sinks.

Scan
----

Scan is full scan with muxed-D flip-flops, inserted after the floorplan and
stitched by location after the first global placement. There are eight chains:
six on ``core_clk``, one on ``lclk`` and one on ``hclk``, so no chain crosses a
clock domain. No chain ends on a synchronizer's first stage. The spare
flip-flops (section Spare cells) are scan flip-flops and are stitched with the
functional ones into a chain of their own domain, so every flip-flop of the
block is on a chain.

Clock gates use ``sky130_fd_sc_hd__sdlclkp`` behind ``osm_clock_gate``. The
register gates take ``scan_en`` as their test enable, so every register clock
runs while shifting. The 18 SRAM port gates have their own test enable tied
low, and while ``scan_en`` is 1 the wrapper holds both chip selects inactive
and therefore each gate closed (section SRAM port gating). Each chain's last
flop reaches its ``scan_out`` through an AND gate with ``scan_en``, so the
scan outputs stay at 0 in functional mode even where a chain ends on a flop
without reset.

The flow stitched these chains in the layout of ``osm_top`` of commit 4c5d4f6:

===== ========== =========== =============
Chain Clock      Flip-flops  Of them spare
===== ========== =========== =============
0     core_clk   1,234       12
1     core_clk   1,235       9
2     core_clk   1,234       13
3     core_clk   1,235       8
4     core_clk   1,234       11
5     core_clk   1,235       11
6     lclk       160         4
7     hclk       93          4
===== ========== =========== =============

The 7,660 flip-flops are the 7,588 functional registers and the 72 spare
flip-flops. In the trial placement of ``osm_top_64`` the same stitching put
its 11,415 flip-flops, 98 of them spares, into chains of 1,860 or 1,861 on
``core_clk`` and of 160 and 93 on ``lclk`` and ``hclk`` (floorplan and scan
check, run record Trial at 64 flows).

The scan shift simulation (``make scan-shift``) shifts a pattern through every
chain of the final netlist. It also counts the rising edges at both clock pins
of the nine macros and the cycles with a chip select active while shifting,
and requires none.

Capture mode
~~~~~~~~~~~~

In ``capture`` ``test_mode`` is 1 and ``scan_en`` is 0, so each flip-flop
takes its functional data at the next edge of its clock. Every clock runs at
50 ns from the tester with 1.5/0.05 ns uncertainty, and every port has 10 ns
against its domain's clock, as in ``shift``. The resets reach their flip-flops
past the synchronizers, so their release is timed for recovery and removal
(below). The clock gates follow their functional enables.

========================= =================================== ===========================
Gates                     ``shift`` (``scan_en`` 1)            ``capture`` and ``func``
========================= =================================== ===========================
SRAM port gates (18)      closed, chip selects inactive       follow the port selects
Register clock gates (69) pass every edge                     follow their enables
========================= =================================== ===========================

The tester pulses exactly one clock domain in each capture cycle. At ss the
clock reaches the ``hclk`` flip-flops 0.89 to 1.10 ns after the edge at its
pin, the ``lclk`` flip-flops 1.82 to 2.22 ns and the ``core_clk`` flip-flops
2.47 to 2.81 ns after it (flow's final clock report of the ``osm_top`` layout
of commit 4c5d4f6). A value launched on ``lclk`` or ``hclk`` would therefore
reach the first stage of a ``core_clk`` synchronizer inside its hold window if
both domains captured on one edge. For this reason the crossings are bounded in
``capture`` as in ``shift`` (``set_max_delay -ignore_clock_latency 12.0`` and
``set_false_path -hold``), from each domain's registers to each clock that they
cross into, and the test patterns must keep the rule.

Each reset port is timed from its own domain's clock, 10 ns after the
tester's edge at most, with recovery and removal at every flip-flop that it
reaches. A reset that reaches another domain through the bypass
(``core_rst_n`` into the lane's event flip-flops and the FIFO's line side,
``lrst_n`` and ``hresetn`` into ``core_clk`` synchronizers, the core-ready and
line-ready status) changes in a capture cycle that pulses its own domain
alone, so the other domain first samples it in its own capture cycle, a whole
tester cycle later. The bounds therefore start at the registers and leave the
reset ports out, and such a path is timed over the 50 ns tester cycle.

Spare cells
-----------

The block carries spare cells so that a logic fix found after tape-out can be
made on the metal layers alone. The ``spares`` stage of the flow adds them
after the first global placement and before scan stitching, and detailed
placement legalizes them with the rest of the logic. They are grouped in
clusters, and each cluster stands among the flip-flops of one unit and one
clock domain. The domain of a flop is found by tracing its clock pin back
through clock gates and buffers to its port.

Every input of a spare gate is held low by a tie cell
(``sky130_fd_sc_hd__conb_1``) of its cluster, and every output is left open.
The spare flip-flops (``sky130_fd_sc_hd__sdfrtp_2``) are scan flip-flops that
are clocked, reset and tested like the functional ones:

=========== ===========================================================
Pin         Connection
=========== ===========================================================
``CLK``     The clock port of the cluster's domain, so the flop is a sink
            of that tree and inside its skew
``RESET_B`` The synchronized reset of the domain, on the net that most of
            the 16 nearest flops of the domain use
``D``       The cluster's second tie cell, on net ``_flop_lo``, which
            holds no gate input
``SCE``     ``scan_en``
``SCD``     The previous flop of a chain of the domain, or its ``scan_in``
``Q``       The next flop's ``SCD``, or the chain's output gate
=========== ===========================================================

A spare flip-flop therefore leaves reset at 0 with every functional flop of
its domain, and a change that takes one rewires D and Q only. The reset that
a spare takes must come from its domain's reset synchronizer: the flow follows
the net back through buffers to the synchronizer's test bypass mux, with
``test_mode`` on its select, the domain's reset port on its bypass input and a
flop of the domain's clock on the other, and stops if it finds anything else.

Every spare instance, tie cell and tie net is named
``spare_UNIT_DOMAIN_N``, followed by the cell kind and its index for an
instance (``spare_pacer_core_3_nand2_1``, ``spare_pacer_core_3_tie_0``,
net ``spare_pacer_core_3_lo`` for the gates and
``spare_pacer_core_3_flop_lo`` for the flip-flops' D). The domains are
``core`` (``core_clk``), ``line`` (``lclk``) and ``fabric`` (``hclk``). Spare
gates, tie cells and tie nets are marked dont_touch, so that repair leaves
them as they are. The spare flip-flops are not, because the clock-tree stage
moves their clock pins onto its leaves like those of every other register. After repair, detailed placement checks that
every spare cell kept its master and its place, every gate its ties and its
open output, and every spare flip-flop its D tie, clock, reset, scan enable
and chain, and stops if one did not. The floorplan and scan check holds each
spare flip-flop to a chain of its domain and a reset from its synchronizer.
The generated spare table gives every cluster with its position and contents,
and every spare flip-flop with its clock, reset net, synchronizer and chain.

======== ============================= ======= ===== ====================================
Kind     Cell                          Cluster Total Typical use
======== ============================= ======= ===== ====================================
inv      ``sky130_fd_sc_hd__inv_2``    2       72    Invert a condition or an enable
nand2    ``sky130_fd_sc_hd__nand2_2``  2       72    Add a term to a decode
nor2     ``sky130_fd_sc_hd__nor2_2``   1       36    Mask a signal, block a strobe
a21oi    ``sky130_fd_sc_hd__a21oi_2``  1       36    Qualify a set or clear term
o21ai    ``sky130_fd_sc_hd__o21ai_2``  1       36    Qualify an enable
mux2     ``sky130_fd_sc_hd__mux2_2``   1       36    Select a value, hold a register
buf      ``sky130_fd_sc_hd__buf_4``    1       36    Drive a long leg, fix a hold path
sdfrtp   ``sky130_fd_sc_hd__sdfrtp_2`` 2       72    Add a pipeline stage or a state bit
tie      ``sky130_fd_sc_hd__conb_1``   2       72    Hold the cluster's inputs low
======== ============================= ======= ===== ====================================

Clusters are placed on a grid of 200 um tiles. A tile that holds at least 32
flip-flops of one domain gets a cluster at the median position of those flops,
named after the unit that owns most of them, and a unit that owns no such tile
gets one cluster at the median of its flops. In the ``osm_top`` layout of
commit 4c5d4f6 this gives 36 clusters: 32 on ``core_clk`` (10 beside the pacer,
6 beside the ingress writer, 5 beside the FIFO's write side, 4 beside the
registers, 3 each beside the buffer manager and the rate controller and 1
beside the assembler), 2 on ``lclk`` (the FIFO's read side and the lane
transmitter) and 2 on ``hclk`` (the AHB-Lite slave). The 468 cells take
4,785 um2 beside 37,955 other standard cells, and utilization with them is
45.39% (own utilization check). In the trial placement of ``osm_top_64`` the
same rule gives 49 clusters of 637 cells: 45 on ``core_clk`` (18 beside the
pacer and 9 beside the ingress writer among them), 2 on ``lclk`` and 2 on
``hclk``. The spare cell
table lists the clusters of the current layout.

The tile size follows from the reach of a fix. The flow's wire model gives
0.168 fF/um on average over met1 to met4, with 0.893 ohm/um on met1 and met2
and 0.157 ohm/um on met3 and met4. A 200 um leg is 33.6 fF, and its own
distributed delay is 3.0 ps on met1 or met2 and 0.5 ps on met3 or met4, so the
reach is set by the driver charging the wire, not by the wire's resistance.
At ss, the kit's tables put the delay that such a leg adds at 0.11 ns behind
``buf_4``, 0.17 to 0.22 ns behind ``inv_2``, ``nand2_2``, ``mux2_2`` and
``sdfrtp_2``, and 0.42 to 0.46 ns behind ``nor2_2``, ``a21oi_2`` and
``o21ai_2``, whose series pull-up is slow. A fix must therefore stay within
200 um (x plus y) of the cluster that it uses, which is the farthest that a
point of a 200 um tile lies from the tile's centre. A cluster stands at the
median of its tile's flops rather than at the centre, so check the distance
in the spare table for each fix. A fix goes out to the cluster and back, so it
adds up to twice the leg's delay. A long leg from a NOR-type gate should pass
through the cluster's ``buf_4``.
