First routed design
===================

The first pass took the placed design through clock trees, timing repair,
global and detailed routing, antenna repair, fill and the GDS merge
(``make -f flow/Makefile flow layout``, about eight minutes at four threads).
The first whole sign-off ran on the build of commit b58270c. The figures
below are from the rebuild at commit cf58955, which adds the scan output
gates and their functional delay of 0 ns. Timing is on extracted wires, one corner to a session: ss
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
func, ss       +0.94     +2.38     +6.10     +0.21     +0.25
func, ff       +4.13     +5.98     +7.68     +0.24     +0.09
shift, ss      +19.76    +35.45    +36.20    n/a       +0.62
shift, ff      +21.99    +37.51    +37.78    n/a       +0.12
============== ========= ========= ========= ========= ==========

Setup slack in ns per clock, and the worst hold slack over all groups. TNS
is 0 in every scene. At b58270c core_clk had +0.44 ns at ss; the scan
outputs' functional delay of 10 ns in an intermediate build cost the flow
0.53 ns on them, which led to the delay of 0 ns.

================================ ============ ============ =============
Figure                           ss           ff           Target
================================ ============ ============ =============
core_clk skew, insertion         0.370, 3.261 0.168, 1.207 0.6, 3.5
lclk skew, insertion             0.069, 1.107 0.032, 0.419 0.5, 3.0
tx_fclk spread                   0.022        0.011        1.5
Lane data minus tx_fclk at pins  -0.192 to    -0.083 to    -0.6 to +0.6
                                 -0.100       -0.071
================================ ============ ============ =============

The clock figures come from the own clock tree check and the lane figures
from the own lane table (``make own-checks``). At tt, core_clk has a skew of
0.232 ns and an insertion of 1.803 ns.

======================== ====================================
Figure                   Value
======================== ====================================
Global route overflow    0 (final congestion report)
Detailed route           0 violations
Antennas                 0 in the flow's own check after
                         detailed route
Standard cells           36,361, taps and fill excluded
Utilization              44.97%
======================== ====================================

What failed or went unchecked
-----------------------------

The four-state simulation of the final netlist found ``scan_out[0]`` and
``scan_out[5]`` unknown after reset with ``scan_en`` at 0, because those
chains end on flops without reset and the stitch drove ``scan_out`` straight
from them, against the interface's rule that ``scan_out`` is 0 in functional
mode. The stitch now gates each scan output with ``scan_en``. The report of
the whole sign-off run is in ``first_signoff.rst``.
