Container data path
===================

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
---------

The assembler has two parts that work on different containers. The front end
prepares the next container: it takes the slot, reads the descriptor and
dequeues the cells into a set of registers. The word pipeline writes the
current container into the FIFO. When the pipeline decides word 47 of the
current container and the next one is ready, the next one is copied into the
current registers in the same cycle, so word 0 of the new container is decided
in the following cycle and no cycle is lost between containers.

Front end
~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~

A pulse on ``flow_flush[f]`` sets a pending bit for flow f. Flushes are served
between containers. When the next container registers are free and a flush is
pending, the front end waits until the current container has been decided,
takes the lowest pending flow, clears its bit, reads its fill and dequeues that
many cells. Each cell is released without a pool read. The front end then
returns to slots. A flush pulse that comes while the flow is being flushed sets
the bit again, so cells enqueued after the fill read are discarded by a second
pass. Cells of the flow that already sit in a prepared container are sent.

A flush takes about 3 cycles per queued cell, and no container is built
meanwhile. Flushing a flow that holds many cells therefore costs line slots,
which the lanes fill with line idle containers.

Line reset seen by the assembler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the line side of the FIFO is in reset, ``fifo_full`` is high and the
pipeline stalls. Up to four words that were decided before ``fifo_full`` rose
reach the FIFO while it is cleared and are dropped. After the release the
pipeline goes on with the container that it was writing. Those words carry no
start flag, so the lanes discard them. The container is lost, and its cells
are released in the normal way because their reads were made. The next
container is complete.

Asynchronous FIFO
-----------------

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
~~~~~~~~~~~~~~~~~~~~~~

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
----------------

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
~~~~~~~~~~~~~~~~

At word 0 the lane transmitter looks at the FIFO head and sends the container
there if the head is a start word and the period rule below allows it. In
every other case it sends a line idle container (word 0 ``32'h5000_0000``,
word 3 ``32'h0000_6EE9``, all other words 0) and flips ``idle_toggle`` once.

Whenever the lane transmitter is not reading a container from the FIFO, it
discards head words that carry no start flag, one per cycle. These are the
remains of a container that was cut by a reset or an underrun. A start word is
never discarded.

Period-start hold
~~~~~~~~~~~~~~~~~

A container with the period-start bit (word 0 bit 31) is held at the head
until a slot whose strobe comes with ``fr_period``. Line idle containers are
sent meanwhile. If a slot with ``fr_period`` finds a start word without the
bit, the core is behind the line. That container is sent, and the next
period-start container is sent at the first slot at which it is at the head,
without waiting for ``fr_period``. An empty FIFO at a slot with ``fr_period``
does not release the hold. After ``lrst_n`` a period-start container waits for
``fr_period``.

With equal period lengths that are offset by one slot with the core behind, this
rule keeps the offset. Every period-start container then goes out one slot
after ``fr_period``.

Errors
~~~~~~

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

An early strobe and an underrun can come in the same cycle. A small backlog
then makes ``error_toggle`` flip in two consecutive cycles, so the register
engine counts both. The core side runs ahead of the line and the assembler
writes a container without gaps once word 0 is written, so an underrun does
not happen in normal operation.
