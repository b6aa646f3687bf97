Buffer manager
==============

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
-------------------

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
~~~~~~~~~~~~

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
---------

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
-----------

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
--------------

After a core reset a counter runs from 0 to 767, one step per cycle. Each step
writes 0 to descriptor word ``counter`` (below 512) and the link ``counter`` to
``counter + 1`` (below 767). In the next cycle the free list holds cells 0 to
767 in order and ``init_done`` rises, 768 cycles after the reset is released.
No request is acknowledged, no cell is offered and no release is accepted
before then.

Model check
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~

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
