Ingress writer
==============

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
-----------

For every flow the block keeps two counts in flip-flops. The held count is the
number of credits that the client holds. The claim count is the held count
plus the flow's cells that the block has taken and not yet released, whether
they are still in the ingress or already queued in the pool. The claim counts
leave the block on ``flow_claims``, and their total is kept in a register of
its own.

A credit for flow f is issued only while all of these hold:

- f is enabled, and no flush of f is in progress,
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
again. Releases are registered before they are applied, so a claim ends two
cycles after the release handshake. This only delays a credit.

Credit issue
------------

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
---------------

The client inputs are registered at the pins without any logic in front of
the registers. The words then pass through a FIFO of four words to the word
stage, which handles one word a cycle. ``cli_ready`` is a register. It is 0
until ``init_done`` and whenever the FIFO could not take every word that may
arrive before the client sees ``cli_ready`` fall. With no back pressure from
the pool or the buffer manager, ``cli_ready`` stays 1 and the bus runs at one
word every cycle.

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
----------------------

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
-----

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

Cells that the client sends after the pulse need a new credit. To tear a flow
down, disable it first, so that no new credit is issued, and then flush it.

Core reset
----------

Every register of the ingress is reset by ``core_rst_sync_n``. After a reset
all counts are 0, ``cli_ready`` and ``cli_credit`` are 0, and the ingress holds
no pool cell. The cells it held are not lost, because the buffer manager
rebuilds the whole free list. ``cli_ready`` rises one cycle after
``init_done``. No credit is issued until software enables a flow with a
quota, since enables and quotas also reset to 0. Words and credits that were in flight when the reset came are
gone. The client must forget its credits when the core resets.

Model check
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~

Each case is also a scenario in the testbench.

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
