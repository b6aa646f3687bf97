Release 1.1 layout
==================

The layout of release 1.0 was rebuilt with three changes: the SRAM derates
from the kit's standard cells in both modes' constraints (run record SRAM
derates from the kit's standard cells), decap cells in the logic band, and
spare cells for metal-only changes. The RTL did not change.

Global route after the new derates
----------------------------------

With the new derates synthesis and the timing-driven placement changed, and
the first flow run stopped at global route on its own overflow check:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1959.6, 607.2) (1987.2, 634.8) um: 107% of what detailed routing can fill
   Error: global_route.tcl, 41 global route: overflow left: GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks

Both edges were horizontal, one track over, in the densest logic: one among
the registers, and one among the pacer's accumulators under the east end of
the link macro L0, beside the pool read region. Three trials were judged at
global route, each from the same synthesis:

=============================================== ============================ ===================
Trial                                           Tightest area                Overflow
=============================================== ============================ ===================
met1 adjustment 0.15 instead of 0.2             (1945.8, 621.0), 109%        1 edge, 1 track
routability-driven global placement             (1945.8, 621.0), 109%        1 edge, 1 track
one site of padding on every pacer cell         (883.2, 276.0), 106%         1 edge, 1 track
40% density in the strip under macro row 1      (966.0, 400.2), 102%         none
=============================================== ============================ ===================

The routability mode changed nothing, since the placer's own estimate stayed
below its threshold. Padding the pacer moved the hot spot without removing it.
Every net of row 1's read ports and the link table's reads crosses the 100 um
strip under the row, and the cells' pins there took the last met1 and met3
tracks. Global placement now holds that strip, beside the pool read region, to
40% density with two partial blockages, which are removed before legalization
because the detailed placer counts the tap cells under them as blocked. The
met1 adjustment stays at 0.2. Global route then has no overflow, and its
tightest area is 102%, in the register file.

Spare cells
-----------

The spares stage after scan stitching made 34 clusters of 13 cells, 442 cells
in all: 68 tie cells, 68 inverters, 68 NAND2, 34 each of NOR2, AOI21, OAI21,
MUX2 and ``buf_4``, and 68 ``dfrtp_2`` flip-flops. Detailed placement
checked that repair kept every one with its ties and open outputs:

.. code-block:: text

   spares: 68 tie kept
   spares: 68 dfrtp kept
   check_setup: clean but for 7 clock sources and 68 spare pins
   check_floorplan: 68 spare flops exempted from scan
   pass  7588 of 7588 scan flops in the chains

The clock trees hold 7,343, 156 and 89 sinks, the scan flops only. An early
version left the spare flops' clock pins unconnected, since the kit marks
``CLK`` as a clock pin and the tie loop skipped it. The early sign-off then
failed ``constrained`` on those flops ("register clock pins have no clock").
With the clock pins tied it passes with no entry in the configuration.

Decap
-----

The decap stage after global route placed:

.. code-block:: text

   decap cells placed: 44779, 584166.5 um2, about 2.11 nF
     sky130_fd_sc_hd__decap_12     32970
     sky130_fd_sc_hd__decap_8        795
     sky130_fd_sc_hd__decap_6      10555
     sky130_fd_sc_hd__decap_3        281
     sky130_fd_sc_hd__decap_4        178
   logic band: 466885 of 1565641 free sites hold decap (29.8%)
   outside the band: 0 of 986560 free sites hold decap (0.0%)

A first trial on the global route of the 1.0 layout filled every free site
of the core with decap: 186,066 cells, 48.5% of the band's free sites and
99.6% of those outside it. That is about 7.7 nF against 176 pF switched a
cycle, and five times the design's cell count for the DRC and LVS decks to
read, so decap went into alternate rows of the band only. Detailed routing then ended with no violation and no antenna, the
antenna repair after it buffered 8 long met4 nets, seven into the pool's
read logic and one into a pool macro's select,
and the fill stage filled the rest.

Timing of the flow
------------------

The flow's final timing on extracted wires, scene slow (ss, maximum RC):

.. code-block:: text

   group            setup_WNS  setup_TNS  failing  hold_WNS   hold_TNS  failing
   core_clk              0.44      0.000        0      0.61      0.000        0
   hclk                  5.94      0.000        0      0.67      0.000        0
   lclk                  2.01      0.000        0      0.74      0.000        0
   tx_fclk0              0.18      0.000        0      0.27      0.000        0

Sign-off
--------

``make signoff`` on this layout (commit f6f72fe, whose flow inputs equal those
of commit c9db7b7) ran the whole sign-off and the own checks:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 1018 s
   PASS  sdc          24 of 24 items passed, 1018 s
   PASS  lvs          11 of 11 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 3189 s
   figures: ... synth_cells=31709 ... cell_area_um2=4.4403e+05 wire_length_um=2.6456e+06 power_mw=113.22 period_ns=12 setup_slack_ns=0.18435 hold_slack_ns=0.11625 ...
   SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   9 passed, 0 failed

The spare cells needed no entry in the configuration: structure, rtl, equiv,
constrained, clocks, gatesim and LVS all passed with them in. DRC ran 236
rules with no violation, with the decap cells in, and took 3,189 s against
2,717 s for release 1.0. The sign-off power group gives the decap cells
0.145 uW and the spare cells 0.002 uW of leakage at tt, out of 113.22 mW;
the kit's Liberty models no gate-oxide leakage for decap.

============================== ================ ================
Figure                         1.0 (e4e8755)    1.1 (f6f72fe)
============================== ================ ================
func setup, ss                 +0.201 ns        +0.184 ns
func hold, ff                  +0.114 ns        +0.116 ns
shift setup, ss / hold, ff     +1.708 / +0.130  +2.039 / +0.118
worst SRAM read setup, ss      +1.952 ns (1.10) +1.581 ns (2.49)
core_clk skew / insertion, ss  0.288 / 2.990    0.404 / 3.377
lclk skew / insertion, ss      0.109 / 1.385    0.100 / 1.362
lanes, ss                      -0.195..-0.097   -0.170..-0.075
lanes, ff                      -0.084..-0.070   -0.077..-0.064
tx_fclk spread, ss             0.059 ns         0.020 ns
utilization (own)              45.02%           45.06%
standard cells routed          37,024           37,170
power, tt                      113.08 mW        113.22 mW
IR drop                        0.0605%          0.0605%
DRC / LVS                      0 / clean        0 / clean
============================== ================ ================

The ``core_clk`` insertion delay rose by 0.39 ns. The tree builder built 738
cells in 13 levels, mostly inverters, for the changed placement, against
1,091 cells in 11 levels in release 1.0; the spare flops and decap play no
part, since the spares are on no tree and the decap goes in after it. The
target of 3.5 ns holds with 0.12 ns to spare, and the tree was not rebuilt.

The SRAM path report (``make sram-paths``) on sign-off's extraction of this
layout gives a worst read setup of +1.581 ns at ss (pool bank 0), a worst
input setup of +2.085 ns at ss (link macro L1, port 0) and a worst input hold
of +0.337 ns at ff (link macro L0, port 0). The hand-off views were rebuilt
from this layout and passed their own check; the stand-alone constraints
carry the SRAM derates.

Runs not made
-------------

No tree was rebuilt to win back the insertion delay, and no decap share other
than the two above was tried.

``runs/signoff.csv`` was recorded again from this layout with
``signoff run --only size,slack,power,routing,goals,placement,parasitics --record``:
cell area, synthesized cells, wire length, power and both slacks moved, and
the figures written equal those of the whole sign-off above. That run's
goals group failed only because the bench that measures the payload goal
was left out of it.
