Cuxhaven-OSM interface
======================

This document gives everything that is visible at the ports of ``osm_top``:
the pins, the client bus with its credits, the container format on the lanes,
the registers behind the AHB-Lite slave, and the behaviour around resets. A
testbench can be written from it alone. The block is built in two
configurations that differ at the ports only in the flow count: ``NUM_FLOWS``
is 32 in ``osm_top`` and 64 in ``osm_top_64``. ``FW`` is ``$clog2(NUM_FLOWS)``,
5 or 6. Both are set in the package ``osm_pkg``, where the define
``OSM_NUM_FLOWS`` of the configuration's design file selects 64. Everything
else in this document holds for both configurations.

Ports
-----

Every port is on the south edge. The table lists them west to east. The
block has 198 one-bit ports (pins) in ``osm_top`` and 200 in ``osm_top_64``.

=================== ===== ====== ========== ==============================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ==============================================
test_mode           in    1      static     1 in scan test, bypasses the reset synchronizers
scan_en             in    1      static     1 while shifting scan chains
scan_in             in    8      per chain  scan chain inputs
scan_out            out   8      per chain  scan chain outputs, 0 in functional mode
hclk                in    1      (clock)    fabric clock, 50 MHz
hresetn             in    1      async      fabric reset, active low
hsel .. hready      in           hclk       AHB-Lite inputs (haddr 12 bits, htrans 2, hsize 3, hwdata 32)
hrdata              out   32     hclk       read data
hreadyout           out   1      hclk       transfer done
hresp               out   1      hclk       0 OKAY, 1 ERROR
cli_valid           in    1      core_clk   client word valid
cli_ready           out   1      core_clk   block accepts a word
cli_data            in    32     core_clk   cell word
cli_flow            in    5 or 6 core_clk   flow number of the cell, ``[FW-1:0]``
cli_last            in    1      core_clk   last (fourth) word of a cell
cli_credit          out   1      core_clk   one credit returned in this cycle
cli_credit_flow     out   5 or 6 core_clk   flow of that credit, ``[FW-1:0]``
core_clk            in    1      (clock)    core clock, 83.3 MHz
core_rst_n          in    1      async      core reset, active low
tx_data             out   32     tx_fclk    lane i carries bits 8i+7 to 8i
tx_fclk             out   4      (clock)    forwarded lclk, one per lane
tx_ctl              out   4      tx_fclk    first word of a container, on all lanes
lclk                in    1      (clock)    line clock from the framer, 78.125 MHz
lrst_n              in    1      async      line reset, active low
fr_slot             in    1      lclk       a slot starts
fr_period           in    1      lclk       with ``fr_slot``, a control period starts
=================== ===== ====== ========== ==============================================

The lane group on the pins is ordered, for lane i, as ``tx_data[8i+3:8i]``,
``tx_fclk[i]``, ``tx_data[8i+7:8i+4]``, ``tx_ctl[i]``.

``cli_flow`` and ``cli_credit_flow`` are 5 bits wide in ``osm_top`` and 6 bits
in ``osm_top_64``. The pins stand in the same frozen order in both
configurations, each bus with its bits from 0 in the west. In ``osm_top_64``
each of the two buses has one more bit, ``[5]``, east of bit 4, and every other
pin keeps its place in the order.

Clocks and resets
-----------------

``core_clk``, ``lclk`` and ``hclk`` are asynchronous to one another. Each
reset is asserted asynchronously and released through a two-stage synchronizer
in its own domain. Every reset must stay low for at least 100 ns, which is at
least four cycles of every clock. Any reset may be asserted at any time,
alone or together with the others.

=========== ====================================================================
Reset       What a reset of this domain alone does
=========== ====================================================================
core_rst_n  Clears all provisioning to its reset value, the descriptor memory,
            the pool (every cell returns to the free list), all credits, counts,
            counters and the period index. Both sides of the core-to-line FIFO
            are cleared. The lanes go on sending line idle containers.
            ``cli_ready`` stays low and core registers answer ERROR until the
            core has initialized, which takes at most 2,000 ``core_clk`` cycles
            after the release. ``STATUS.core_reset_seen`` is set.
lrst_n      Drives ``tx_data`` and ``tx_ctl`` low while asserted. ``tx_fclk``
            keeps running. Both sides of the FIFO are cleared, and the core
            stalls while the line side is in reset. The container that was being
            written is lost, and its cells return to the free list. After the
            release the lanes send line idle containers until a whole container
            from the core reaches the FIFO's head. Provisioning, pool and counts
            are kept.
hresetn     Resets the AHB-Lite slave. An access in flight to a core register is
            abandoned: a write may or may not take effect, and the order is
            free. It is never repeated. Core state is kept.
=========== ====================================================================

While ``core_rst_n`` is low or the core initializes, no cell is accepted and
no credit is issued. While ``hresetn`` is low, ``hreadyout`` is 1 and
``hresp`` is 0.

A reset ends when its domain's synchronizer releases it, at the second rising
edge of the domain's clock after the reset input rises. The first transfer on
a port may be sampled at the third edge. For the AHB-Lite slave this means
that the master must not start an address phase before the third rising edge
of ``hclk`` after ``hresetn`` rises, because the slave would otherwise answer
it without carrying it out. For the client bus, ``cli_ready`` stays low until
the core has initialized, and for the line, the first ``fr_slot`` may come at
the third rising edge of ``lclk`` after ``lrst_n`` rises.

Client bus
----------

A cell is 16 bytes sent as four words. A word is transferred at a rising edge
of ``core_clk`` where ``cli_valid`` and ``cli_ready`` are both 1. The flow
number is taken from the first word, and ``cli_last`` must be 1 on the fourth
word and only there. ``cli_ready`` can fall at any time; the client then holds
its word.

The block returns credits one at a time. In each cycle with ``cli_credit`` = 1
the client gains one credit for flow ``cli_credit_flow``. A cell needs one
credit of its flow, which it consumes when it is accepted. The block issues a
credit for flow f only while all of these hold:

- flow f is enabled,
- the credits that the client holds for f plus the cells of f in the pool are
  below the quota of f,
- the pool has a cell that no flow has claimed, which is the case while the
  sum of the credits held and cells in the pool over all flows is below 768.

Eligible flows are served round robin. Because every credit stands for a free
cell, the pool never overflows. A cell leaves the pool, and its claim ends,
once its container has been read.

A cell is dropped and counted, and consumes no credit, in these cases:

=============================================== ==================
Case                                            Counter
=============================================== ==================
flow number at or above ``NUM_FLOWS``           ``DROP_FLOW``
the client holds no credit for the flow         ``DROP_CREDIT``
``cli_last`` missing on the fourth word, or set ``DROP_FRAMING``
on an earlier one
=============================================== ==================

After a framing error the block discards words up to and including the next
word with ``cli_last`` = 1, and then expects a new cell. Accepted cells are
counted in ``CELLS_IN``. A flow's cells leave in the order in which they were
accepted.

Writing 1 to the flush bit of a disabled flow forgets every credit that the
client holds for it, and discards the flow's cells that are in the pool. Cells
of the flow that arrive later without a new credit are dropped as
``DROP_CREDIT``. No new credit is issued to the flow until its queued cells
have been discarded, which takes about three core cycles a cell. The discard
is made between containers, so it also waits while the core is stalled, for
example while the lanes hold a period-start container for ``fr_period``. A
flush of an enabled flow is refused (section Registers), so that no word of the
old queue can take a credit that is issued after the flush. To tear a flow
down, you disable it with one write and flush it with another. Once the flush
has been accepted, a further write may enable the flow again.

Lanes and containers
--------------------

A container is 48 words of 32 bits. Word j leaves on ``tx_data[31:0]``, so
lane i carries byte i of each word. ``tx_ctl`` is ``4'b1111`` with word 0 and
``4'b0000`` otherwise. Between containers ``tx_data`` is 0.

If ``fr_slot`` is sampled high at rising edge k of ``lclk``, word j of the
slot's container is launched by edge k + 3 + j. The latency of 3 cycles is
within the specification's limit of 4. ``fr_slot`` must come at least 48
cycles apart; a strobe that comes earlier is ignored and counted in
``LINE_ERRORS``. A strobe held high for n cycles, with n at most 48, is n - 1
early strobes. ``LINE_ERRORS`` counts each early strobe and underrun for any
``core_clk`` period up to about 24 ns, as long as the events come at least two
``lclk`` cycles apart or in a burst of at most three in consecutive cycles. A
longer burst of n events in consecutive cycles is counted as (n + 3) / 2,
rounded down, so at least one event in every two cycles is counted.
``fr_period`` is read only together with ``fr_slot``.

Header
~~~~~~

===== ======= ===================================================================
Word  Bits    Field
===== ======= ===================================================================
0     31      period start: the container of slot 0 of a control period
0     30      idle: no flow owns the container
0     29      announce: an idle container that announces a flow's first count
0     28      line: an idle container made by the lanes
0     23:16   tributary number of the flow (0 in a plain idle container)
0     12:0    count: the flow's payload count for the next control period, or
              the first count in an announcement
1     31:28   valid payload cells, 0 to 11
2     31:16   period index, modulo 65,536, counted from 0 after a core reset
2     12:0    slot index within the period, 0 to P - 1
3     15:0    header CRC
===== ======= ===================================================================

Bits not listed are 0. A line idle container has word 0 equal to
``32'h5000_0000``, words 1 and 2 equal to 0, and CRC ``0x6EE9``.

The CRC is CRC-16 with polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection and no final XOR, over the 12 bytes of words 0 to 2, sent most
significant byte first. The check value for the ASCII string ``123456789`` is
``0x29B1``, and the 12 bytes ``00 01 .. 0B`` give ``0x7673``.

Payload
~~~~~~~

Words 4 to 47 hold 11 cells of four words, cell k in words 4 + 4k to 7 + 4k.
The valid cells come first, in the flow's order, each with its words in the
order in which they arrived. The words of the remaining cells are 0. An idle
container has no valid cell.

Periods and counts
~~~~~~~~~~~~~~~~~~

The core numbers its slots 0 to P - 1 in each control period. The container of
slot 0 carries the period-start bit. The lanes hold a period-start container at
the FIFO's head until a slot whose strobe comes with ``fr_period``, and send
line idle containers meanwhile. If a slot with ``fr_period`` finds a container
without the bit at the head, or an empty FIFO once the lanes have sent a
container of the core since the last line reset, the next period-start
container is sent at the first slot at which it reaches the head, without
waiting. The core then ends that period as many slots
early as the container was late, so that the next period starts with
``fr_period`` again. Containers still due in the cut slots are dropped and
counted in ``DUE_DROPPED``.

Each flow container carries in its count field the flow's count for the next
period. In every period that is not cut, each flow sends exactly as many
containers as its count for that period, which it announced in the last full
period before. The period after a cut period has the same P and counts as the
cut period and announces the same next counts again (specification, section
Period catch-up). A flow that starts
from a count of 0 has no container of its own to announce its first count, so
an idle container of the period before carries it, with the announce bit set.
The rate controller's rules are in the specification, section Rate control and pacing.

``fr_period`` must not come sooner than P slots after the last one, P being
``PERIOD_ACTIVE``, because a shorter framer period cuts every period and the
counts stop. Lengthen the framer's period before you write a longer
``PERIOD``, and shorten it only once ``PERIOD_ACTIVE`` shows the shorter one.

Registers
---------

The slave decodes ``haddr[11:0]``. Only 32-bit accesses (``hsize`` = 2) at
word-aligned addresses are supported. Any other access, an address that is not
listed, a write to a read-only register and a per-flow register of a flow at or
above ``NUM_FLOWS`` get an ERROR response and change nothing. ERROR takes the
two cycles that AHB-Lite prescribes. Registers other than ``ID``, ``CONFIG``
and ``STATUS`` are in the core domain. An access to them waits for the core
(``hreadyout`` low for a bounded number of cycles) and answers ERROR at once,
without waiting, while the core is in reset or still initializing.

Global registers
~~~~~~~~~~~~~~~~

======= =============== ==== ===================================================
Offset  Name            Type Fields
======= =============== ==== ===================================================
0x000   ID              RO   ``32'h4F53_4D01``
0x004   CONFIG          RO   [7:0] ``NUM_FLOWS``, [25:16] pool cells (768)
0x008   STATUS          RW   [0] core ready (RO), [1] core reset seen (write 1
                             to clear). Bit 1 is set while the core is not
                             ready.
0x00C   PERIOD          RW   [12:0] requested period P in slots, reset 64
0x010   PERIOD_ACTIVE   RO   [12:0] period in use
0x020   CELLS_IN        RC   cells accepted
0x024   DROP_CREDIT     RC   cells dropped without a credit
0x028   DROP_FLOW       RC   cells dropped with a flow at or above ``NUM_FLOWS``
0x02C   DROP_FRAMING    RC   cells dropped for ``cli_last``
0x030   CONTAINERS      RC   flow containers built by the core
0x034   IDLE            RC   idle containers built by the core, announcements too
0x038   DUE_DROPPED     RC   containers still due at a period's end
0x03C   PERIODS         RC   control periods started
0x040   LINE_IDLE       RC   line idle containers sent by the lanes
0x044   LINE_ERRORS     RC   early slot strobes and FIFO underruns on the lanes
======= =============== ==== ===================================================

Counters (RC) are 32 bits, wrap around, reset to 0 with the core, and are
cleared by any write. The core builds at most two containers ahead of the last
one that the lanes have begun to send, or three after a line reset until the
lanes begin the next one, because the container that was being written is
lost. Its counters can lead the lanes by that many. A write to ``PERIOD`` gets ERROR if the value is below 64, above
4096, below ``NUM_FLOWS``, or below the sum of the minimum counts of the
enabled flows. A new period takes effect at a period boundary once the
counts fit it (see the specification, section Rate control and pacing).

Per-flow registers
~~~~~~~~~~~~~~~~~~

Flow f has four registers at ``0x800 + 16 f``.

======= ======= ==== ==========================================================
Offset  Name    Type Fields
======= ======= ==== ==========================================================
0x0     CTRL    RW   [0] enable, [1] flush (write only, reads 0), [25:16] quota
0x4     LIMITS  RW   [12:0] minimum count, [28:16] maximum count
0x8     SHAPE   RW   [9:0] target fill in cells, [19:16] proportional shift,
                     [23:20] integral shift, [31:24] tributary number
0xC     STATE   RO   [9:0] cells in the pool, [28:16] count for the next period
======= ======= ==== ==========================================================

All fields reset to 0. A write that breaks one of these rules gets ERROR and
changes nothing:

- ``CTRL``: quota above 768; enabling a flow whose minimum is 0; enabled
  minima adding up to more than the requested period; over all enabled flows,
  the larger of quota and claimed cells adding up to more than 768; flush set
  while the flow is enabled, or together with enable.
- ``LIMITS``: minimum of 0; minimum above maximum; maximum above 4096; for an
  enabled flow, enabled minima adding up to more than the requested period.
- ``SHAPE``: target above 768.

A write of ``LIMITS``, or of the target and shifts in ``SHAPE``, is used from
the flow's next turn in a rate controller pass, which can be in the pass that
is running. Two accesses never
overlap on AHB-Lite, so no order between requests needs stating at the bus.
Between a register write and the core's own use of the same field, the write
takes effect at the next point of use.
