Release 3.0 layout of osm_top_64
================================

The 64-flow derivative was laid out from the RTL of release 2.0, which the
trial at 64 flows left unchanged (run record Trial at 64 flows), in the outline
derived there: a core of 3,726.00 by 1,863.20 um in a die of 3,746.24 by
1,874.08 um (7,020,753 um2, goal at most 7,200,000 um2). ``make
CONFIG=osm_top_64 layout`` builds it in ``build/osm_top_64/flow`` in about 12
minutes. The final DEF of commit 6b58798 has the MD5 sum
``dfbd637702bcaf257ab9354dd0aabc82``. This record covers the floorplan, the
clock trees, which took most of the work, routing, and the own checks on the
final layout. The sign-off of this layout has a record of its own (Release
3.0 sign-off of osm_top_64).

.. image:: ../doc/images/osm_top_64_units.png
   :width: 640
   :alt: osm_top_64 placement by unit

The picture (``scripts/unit_picture.py`` on the final DEF) shows the bands of
``osm_top``: the logic band along the south edge, 800 um deep, macro row 1
(P0, P1, L0, P2, P3), the channel, row 2 (D, P4, L1, P5) and the north
corridor of 108 um. The ingress writer and the registers hold the west half
of the band under the client bus, the pacer the east half up to the FIFO and
the lanes. The band's cells take 22.5% of its area at placement (17.5% in
``osm_top``) and 44.96% of the core with the macros in the final layout.

Timing by stage
---------------

Worst slack at ss, from the flow's reports. Placement has ideal clocks, the
tree and repair stages placement wires, the global route its routes, and the
final layout the flow's own extraction with maximum RC.

==================== ============ ============ ============ ============ ============
Stage                core_clk     core_clk     lclk setup   tx_fclk      hclk setup
                     setup, ns    hold, ns     ns           setup, ns    ns
==================== ============ ============ ============ ============ ============
Placement            +0.27        +0.55        +2.56        -0.81..-1.59 +5.40
Tree and repair      +0.43        +0.51        +2.90        +0.20..+0.23 +6.07
Global route         +0.35        +0.52        +2.63        +0.21..+0.24 +5.91
Final, ss            +0.48        +0.53        +2.54        +0.20..+0.23 +5.97
Final, ff (hold)     .            +0.11        .            .            .
==================== ============ ============ ============ ============ ============

The lanes miss at placement because their window is set by the forwarded
clocks, which exist only once the trees are built. The worst ``core_clk``
endpoints move from the ingress's per-flow claims at placement
(``u_ingress.u_state.g_flow[53].claims_q[8]``, +0.27 ns) to the pool's read
capture after the tree (``u_pool.rd_data[26]``, +0.43 ns) and the buffer
manager's free list in the final layout (``u_bufmgr.free_head[5]``, +0.48 ns).

Clock trees
-----------

Built by the release 2.0 plan unchanged, the first routed layout at 64 flows
missed the tree targets. The own clock-tree check gave ``core_clk`` an
insertion of 3.407 ns and 0.581 ns of skew at ss (targets 3.2 and 0.6 ns), and
the clock-slew check found 73 tree pins over the 0.22 ns limit, up to
0.352 ns. Three causes showed in the paths and the net lengths:

- The band is 3,726 um wide, so each side's centroid lies about 900 um from
  the pin. Branches past a spine's first 700 um segment sat behind a repeater
  pair and arrived 0.2 to 0.3 ns after the others, and every other branch
  was padded up to them.
- The root pairs' and centre pairs' nets ran to about 1,100 and 750 um of
  wire, and the pacer's large gates, twice their size at 64 flows, spread
  their taps up to 870 um from the gate behind buffers that drove two of them.
- A small gate with branches below it was padded twice, once at the gate and
  once at its branches, which put the ingress's gated registers 0.2 ns after
  the band.

The fixes went in three rounds, each judged on routed layouts with the own
checks on the flow's extraction. The first bounded every kind of net by
length with limits that ``osm_top``'s tree already keeps, so that
``osm_top``'s plan builds the same tree. The second moved the derivative's
placement density and routing cuts (below). The third gave the derivative
its own plan settings (specification, section Clock trees):

======================================== ============ ========= =========== ===========
Plan at 64 flows                         Insertion ss Skew ss   Pins over   Worst pin
                                         ns           ns        0.22 ns     ns
======================================== ============ ========= =========== ===========
Release 2.0 plan                         3.407        0.581     73          0.352
Net bounds, no second pad                .            .         50          0.253
Derivative's settings, first set         2.970        0.390     10          0.234
Derivative's settings, as released       3.018        0.368     15          0.2224
======================================== ============ ========= =========== ===========

The second row's tree was not measured by the tree check. Of the settings
that were tried, a lower placement density (0.45) spread the band and raised
the worst pin to 0.285 ns; a second spine inverter hung on the first
spine pair's middle net loaded its first inverter and gave 0.269 ns; 18 registers a leaf or 200 um leaves
moved the misses into the pacer's gated trees (16 and 13 pins), and 500 um
spine segments into the east band's centre net (14 pins, up to 0.228 ns). The released
settings leave 15 pins over the limit by at most 0.0024 ns on the flow's
extraction: leaf pins of the ingress receiver, two spare flip-flops, the west
side's gate feed and one east band spine. Sign-off's extraction is read by
the own check in the sign-off record.

Against ``osm_top``, at ss on extracted wires with derates:

============================= ================ ================
Figure                        ``osm_top``      ``osm_top_64``
============================= ================ ================
``core_clk`` sinks            7,419            11,180
Earliest, latest              2.449, 2.897     2.650, 3.018
Skew                          0.449            0.368
``lclk`` skew, insertion      0.355, 2.193     0.186, 2.254
``tx_fclk`` spread            0.051            0.041
Tree cells                    968              1,518
``clkbuf_16``                 637              1,053
Pairs                         37               46
Delay cells and pads          161              245
============================= ================ ================

At ff the ``core_clk`` tree spans 0.972 to 1.127 ns (0.155 ns of skew) and
``lclk`` 0.777 to 0.879 ns.

Routing and the clock rule
--------------------------

At ``osm_top``'s global-route cuts (0.2 on met1 and met2) the derivative's
routes left single horizontal edges one track over their cut capacity in the
ingress, at x 856 to 945 um and y 96 to 276 um, beside the column of its 64
clock gates, in six of the trial routes. The flow stops on any such edge.
With cuts of 0.15 on met1 and met2 (``flow/config/osm_top_64.tcl``) the global
route has no edge over capacity, using 15.1%, 17.6%, 19.8% and 11.2% of met1 to
met4, and detailed routing ends with no router violation and no antenna
violation.

All 740 nets above the leaves carry their rule (``clock_trunk`` on 88,
``clock_branch`` on the rest). The own rule check finds one place under a
rule's spacing: a met3 wire of ``u_pacer.count_next[56][12]`` runs 0.520 um
from ``clk_trunk_band_east`` for 27 um, where the rule asks 0.60 um and the
kit 0.30 um. The router reports nothing there. It is a listed miss of the own
checks; rerouting that net with the rule's nets held, as the metal-only ECO
stages do, is not yet a stage of the flow.

Own checks on the final layout
------------------------------

================ =========================================================== ===========
Check            Result                                                      Verdict
================ =========================================================== ===========
utilization      44.96% (target 45%, accepted 42 to 48%)                     pass
clock-tree       figures above, every sink                                   pass
lane-table       ss -0.196 to -0.099 ns, ff -0.086 to -0.069 ns (+-0.6)      pass
spare-table      49 clusters, 637 cells, 98 spare flops on their trees       pass
npc-pairs        20 abutments, all beside padded ``conb_1``                  pass
netlist-reset    no control output unknown after reset                       pass
scan-shift       8 chains, 11,415 flops, 3,738 cycles, no SRAM edge          pass
toggle-netlist   no short level                                              pass
clock-rule       1 of 740 nets under its spacing (above)                     listed miss
================ =========================================================== ===========

``osm_top`` unchanged
---------------------

The scripts that both configurations share changed in this release (the
floorplan, pin, clock plan, placement and routing stages read their settings
from the configuration, and the clock plan gained its net bounds). A rebuild
of ``osm_top`` from synthesis with those scripts (``make layout
FLOW_BUILD=build/r20_check/flow``) gave the release 2.0 sums: DEF
``a0d89f519394b8e8ed0bcb3b3677a4a9`` and final netlist
``27f16f7b7e0664d401df807c8bca305e``, with the same synthesized netlist. Its
clock-tree stage alone was rebuilt after each later change to the plan, and
its DEF kept the sum ``f33d6dc7de0356514b974a77fa6ead7c``.
