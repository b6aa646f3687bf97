First routed design
===================

The first pass took the placed design through clock trees, timing repair,
global and detailed routing, antenna repair, fill and the GDS merge
(``make -f flow/Makefile flow layout``, about eight minutes at four threads).
The figures are from the run on the RTL of commit 00017e2 with the flow of
commit b58270c. Timing is on extracted wires, one corner to a session: ss
1.60 V 100 C with maximum RC, ff 1.95 V -40 C with minimum RC.

Three runs decided the shape of this pass.

- On the first routed design, sign-off's slack check (``--only
  slack,electrical``) failed only in the shift mode, by -5.15 ns at ss, on
  ``core_rst_n`` into the FIFO's reset synchronizer. With ``test_mode`` at 1
  the reset inputs pass their synchronizers and were timed as data into every
  domain. The shift constraints now hold the resets released by case
  analysis (commit 3151b7d), and the shift mode then met setup and hold.
- Repair buffers and a scan link on the lane launch flops' outputs had slowed
  them by up to 0.7 ns. They were moved behind a separate buffer, so that each
  lane's nine launch flops and its forwarding cell hang alone on one leaf.
  The forwarding path's output cell became ``clkdlybuf4s15_2``, chosen from
  measured spreads at ss and ff.
- The tree builder clocked the SRAMs up to 0.5 ns early on routed wires. Their
  leaf buffers are resized or given a delay cell after the tree and again on
  the global routes.

Results
-------

============== ========= ========= ========= ========= ==========
Scene          core_clk  lclk      hclk      tx_fclk   hold worst
============== ========= ========= ========= ========= ==========
func, ss       +0.44     +1.93     +6.25     +0.17     +0.29
func, ff       +4.15     +6.01     +7.72     +0.24     +0.09
shift, ss      +19.69    +35.78    +36.35    n/a       +0.48
shift, ff      +22.01    +37.58    +37.82    n/a       +0.09
============== ========= ========= ========= ========= ==========

Setup slack in ns per clock, and the worst hold slack over all groups. TNS
is 0 in every scene.

================================ ============ ============ =============
Figure                           ss           ff           Target
================================ ============ ============ =============
core_clk skew, insertion         0.303, 2.691 see below    0.6, 3.5
lclk skew, insertion             0.088, 1.167 0.053, 0.667 0.5, 3.0
tx_fclk spread                   0.004        0.002        1.5
Lane data minus tx_fclk at pins  -0.148 to    -0.072 to    -0.6 to +0.6
                                 -0.064       -0.057
================================ ============ ============ =============

The clock figures come from the own clock tree check and the lane figures
from the own lane table (``make own-checks``). At tt, core_clk has a skew of
0.158 ns and an insertion of 1.474 ns.

======================== ====================================
Figure                   Value
======================== ====================================
Global route overflow    0 (final congestion report)
Detailed route           0 violations
Antennas                 0 after detailed route (22 diodes and
                         8 repeaters added at global route)
Standard cells           36,471, taps and fill excluded
Utilization              45.03%
======================== ====================================

What failed or went unchecked
-----------------------------

The four-state simulation of the final netlist found ``scan_out[0]`` and
``scan_out[5]`` unknown after reset with ``scan_en`` at 0, because those
chains end on flops without reset and the stitch drove ``scan_out`` straight
from them, against the interface's rule that ``scan_out`` is 0 in functional
mode. The stitch now gates each scan output with ``scan_en``. The report of
the whole sign-off run is in ``first_signoff.rst``.
