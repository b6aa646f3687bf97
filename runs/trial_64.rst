Trial at 64 flows
=================

The flow built configuration ``osm_top_64`` from the RTL of commit 9081dbb
in the build folder ``build/osm_top_64``. That RTL differs from release 2.0's
only in the package, which takes ``NUM_FLOWS`` = 64 from the define of the
configuration's design file. The flow ran from synthesis through detailed
placement and on to the first routed and extracted layout. The trial decided two things: the outline of ``osm_top_64``, which is
sized from its placed count, and whether the RTL needs a change for 64 flows.
It does not, so the RTL stays frozen. Timing is at ss with 5% OCV and the
specification's uncertainty. At placement the clocks are ideal and the wires
are placement estimates.

Cells per unit
--------------

Synthesis counts are from ``unit_cells.txt`` of each configuration's
synthesis. Placed counts are the standard cells of each unit in the DEF at
detailed placement (``5_detail_place.def``), after scan swap, spares, scan
stitching and repair and before the clock trees, without taps and spares.
``osm_top`` is counted at the same stage of its own build.

=================================== ======== ============== ===== ======== ==============
Unit                                Synthesized             Ratio Placed
----------------------------------- ----------------------- ----- -----------------------
\                                   osm_top  osm_top_64           osm_top  osm_top_64
=================================== ======== ============== ===== ======== ==============
Slot pacer                          11,650   22,679         1.95  11,625   22,582
Ingress writer                      6,909    12,427         1.80  6,900    12,389
Registers                           4,480    6,155          1.37  4,466    6,108
Rate controller                     3,281    3,425          1.04  3,279    3,410
Assembler                           1,853    2,075          1.12  1,849    2,064
Async FIFO                          2,045    2,038          1.00  2,045    2,038
Buffer manager                      1,189    1,200          1.01  1,196    1,206
Lane transmitter                    310      305            0.98  310      304
AHB-Lite slave                      284      272            0.96  283      270
Pool                                239      214            0.90  254      234
Top level (scan, repair)            64       50                   4,036    6,135
Resets and clock forwarding                                       19       20
Total                               32,304   50,840         1.57  36,262   56,760
Spare cells                                                       429      637
=================================== ======== ============== ===== ======== ==============

The first trial at 64 flows, on an earlier RTL snapshot (run record Trial
synthesis and the choice of NUM_FLOWS), gave 51,110 cells at synthesis, with
the pacer at 22,721 and the ingress at 12,296, and placed 57,086, before the
flow added spare cells. The current RTL synthesizes to 270 fewer cells and
places 326 fewer standard cells. The pacer is 42 cells smaller and the
ingress 131 larger. As in the first trial, the growth sits in the per-flow
state of the pacer and the ingress, which doubles with the flows, while the
data path, the FIFO, the lanes and the AHB slave do not depend on
``NUM_FLOWS``. The whole design placed 1.57 times the cells of ``osm_top``.

Outline
-------

The outline is derived in the specification, section Floorplan. Its inputs
are this trial's 663,093.5 um2 of standard cells and 6,621.4 um2 of spare
cells at detailed placement, and the 6.5% that the cells of ``osm_top`` grew
from detailed placement (434,601.8 um2) to its release 2.0 layout
(462,951.5 um2), all from the own utilization check. At 45% they give a core
of 6.915 mm2, set as 8,100 sites by 685 rows.

=================================== ===================== =====================
Figure                              ``osm_top``           ``osm_top_64``
=================================== ===================== =====================
Core                                3,551.20 by 1,776.16  3,726.00 by 1,863.20
                                    um, 6.307 mm2         um, 6.942 mm2
Die                                 3,571.44 by 1,787.04  3,746.24 by 1,874.08
                                    um, 6.382 mm2         um, 7.021 mm2
Die area goal                       6.390 mm2             7.200 mm2
Utilization at detailed placement   44.91%                44.19%
Utilization in the routed layout    45.36% (release 2.0)  44.90% (first layout)
Logic band setting                  700 um                800 um
North corridor                      117.9 um              108.3 um
Band cell density at placement      17.5%                 22.5%
Pins                                198                   200
=================================== ===================== =====================

The floorplan stage reports the stack, and the clock plan the figures that
it derives from the placed macros (section Clock trees of the
specification)::

    floorplan: row 1 from 805.44 to 1249.70, row 2 from 1309.70 to 1760.30, north corridor 108.3 um
    clock plan: trunk at x 1615.0 from 740.0, channel pair at 1280.0, north pair at 1800.0, band top 800.0, corridor floor 1500.0

The floorplan and scan check (``scripts/check_floorplan.py``) passes on the
placed DEF, with no check failed. Some of its lines::

    pass  outline 3746.2 x 1874.1 um is 2:1 with the long side south
    pass  utilization 44.2% (cells 0.670 mm2, macros 2.398 mm2, core 6.942 mm2), target 45 +- 3
    pass  logic band 797.8 um deep
    pass  north corridor 108.3 um
    pass  pool centroid 1873 um, die middle 1873 um
    pass  108 logic cells above the logic band of 57397
    pass  pin order west to east matches the frozen order (200 ports)
    pass  11415 of 11415 scan flops in the chains
    pass  98 of 98 spare scan flops in a chain of their domain's clock {'hclk': 4, 'core_clk': 90, 'lclk': 4}

The band is 797.8 um deep at the link table L0, whose bottom the 6.9 um grid
puts 2.2 um under the band setting. The own utilization check gives 44.19%
at detailed placement and 44.90% on the first routed layout, against the
44.8% that the specification expects from the growth of ``osm_top``.

Placement timing
----------------

Slack by group at detailed placement (``reports/clocks.rpt`` of each build),
in ns:

============ ============== ============== =============== ===============
Group        ``osm_top``    ``osm_top``    ``osm_top_64``  ``osm_top_64``
             setup          hold           setup           hold
============ ============== ============== =============== ===============
core_clk     +0.40          +0.49          +0.27           +0.55
lclk         +2.70          +0.74          +2.56           +0.72
hclk         +5.49          +0.58          +5.40           +0.54
tx_fclk0..3  -1.36 to -1.79 +1.41 or more  -0.81 to -1.59  +1.40 or more
============ ============== ============== =============== ===============

The worst ``core_clk`` path of ``osm_top_64`` is a claim update of the
credit state. It starts at the flow number of a discarded cell, which the
ingress reports to the credit state, and runs through the flow decode and
the full-adder chain of the claim sums into one flow's claim count
(``setup_paths.rpt``)::

    Startpoint: u_ingress.u_rx.discard_flow[2]$_DFF_PN0_
    Endpoint: u_ingress.u_state.g_flow[53].claims_q[8]$_DFF_PN0_
      1.45    3.96 ^ u_ingress._17475_/SUM (sky130_fd_sc_hd__fa_1)
      1.20   10.40 v u_ingress._21562_/SUM (sky130_fd_sc_hd__fa_1)
             10.67   data arrival time
             10.94   data required time
              0.27   slack (MET)

The next two are in the pacer's arbiter tree, from a node key to a node
index two levels on, at +0.33 ns::

    Startpoint: u_pacer.u_tree.node_key[9][2]$_DFF_PN0_
    Endpoint: u_pacer.u_tree.node_index[2][2]$_DFF_PN0_
             10.62   data arrival time
              0.33   slack (MET)

In ``osm_top`` the worst path at the same stage runs from a pacer count into
its accumulator (``u_pacer.count_now[9][0]`` to ``u_pacer.acc[9][12]``,
+0.40 ns). The lane outputs miss by 0.81 to 1.59 ns here because the
forwarded clocks are ideal, as in ``osm_top`` (run record Trial placement).
After the clock trees and repair, still on placement wires, the lanes close
and ``core_clk`` keeps +0.25 ns (``clock_repair.slack.rpt``; ``osm_top``
+0.86 ns). The first routed layout, extracted (``final_slow.slack.rpt`` and
``final_fast.slack.rpt``)::

    Slack on extracted wires with max RC, scene slow, in ns
    group            setup_WNS  setup_TNS  failing  hold_WNS   hold_TNS  failing
    core_clk              0.59      0.000        0      0.58      0.000        0
    lclk                  2.50      0.000        0      0.57      0.000        0
    tx_fclk0              0.23      0.000        0      0.24      0.000        0
    tx_fclk3              0.20      0.000        0      0.28      0.000        0

Hold at ff is +0.10 ns on ``core_clk`` and at least +0.13 ns on the other
clocks. ``osm_top``'s release layout has +0.58 ns of setup on ``core_clk`` at
the same stage.

The pool read paths at placement (``pool_read.rpt``), slack in ns:

===== ============ ===============
Bank  ``osm_top``  ``osm_top_64``
===== ============ ===============
P0    1.370        1.018
P1    1.376        1.046
P2    1.529        1.158
P3    1.556        1.225
P4    0.652        0.688
P5    0.930        0.452
===== ============ ===============

Every bank keeps positive slack at placement. P5 loses the most, 0.48 ns.
Its distance to the read mux is that of ``osm_top``, since the mux stands at
the pool's centroid and the rows are centred, and the cause of the loss was
not traced here.

Conclusion
----------

The goal for an RTL change is a placed ``core_clk`` slack at ss worse than
5% of the 12 ns period (-0.6 ns). ``osm_top_64`` places at +0.27 ns, keeps
+0.25 ns after its trees and +0.59 ns routed, so no RTL change is needed.
The RTL stays frozen at release 2.0's, ``osm_top`` keeps its signed-off
layout, and the bounds of the release 3.0 plan (two fixed latencies and at
most three lost cycles between containers) are untouched.

Not checked here: the bench at 64 flows (its misses are listed in
``tb/pending``), sign-off of ``osm_top_64``, its power, and the fast corner
at placement. The own clock-tree check on the first routed layout fails at
ss, with a ``core_clk`` insertion of 3.407 ns against the target of 3.2 ns
(skew 0.581 ns against 0.6 ns), so the trees of ``osm_top_64`` are not yet
closed. That is a matter of the clock plan and does not bear on the RTL.
