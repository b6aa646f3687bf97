Release 1.2 layout
==================

Release 1.2 gates the clocks of the 18 SRAM ports and of four idle register
groups, for the reasons in the run record Power report of release 1.1, and
keeps the floorplan, the spares, the decap and every target of release 1.1.
This record gives the trials of the flow with the gates, the layout built at
commit fd02790 (RTL of commit da95dca), its whole sign-off and the power
figures against the estimate.

RTL changes and freeze
----------------------

Each RTL change of release 1.2, with the line of the 1.1 power report that
gave its reason:

=========================================== ==============================================
Change                                      Report line
=========================================== ==============================================
``osm_sram_32x512``, ``osm_sram_8x1024``:   SRAM clock pins 38.50 mW, each pin 2.30 mW
one ``osm_clock_gate`` on each port's       (512x32) or 1.56 mW (8x1024) whether selected
clock, enabled by its select                or not; ports selected in 0.116 to 0.425 of
                                            the cycles; saving 32.21 mW
``osm_pacer``: gate on the accumulators     544 flops, 2.05 mW, enable high 0.0358
``osm_pacer``: gate on current and next     832 flops, 3.27 mW, enable high 0.0003
counts
``osm_pacer``: gate on the staged counts    416 flops, 1.64 mW, enable high 0.0094
``osm_credit_state``: one gate a flow       640 flops, 2.52 mW, enable high 0.0117
``osm_pool``, ``osm_bufmgr``,               the test enable (``scan_en``) carried to the
``osm_ingress``, ``osm_top``                gates; no other change
=========================================== ==============================================

No other RTL changed; the event counters were measured and left free. The
RTL is frozen again at commit da95dca: the release's layout, sign-off and
documents are of that RTL.

Sign-off's bench group on the new RTL, before any layout (``--only
lock,design,bench,coverage,mutants``): lock, design, bench 17 of 17,
coverage and mutants passed. Two of the mutants that survived lie in the new
logic: number 13 (the clock into flow 24's credit-state gate inverted) and
number 90 (flow 3's gate enable stuck at 1). Each changes only when a flow's
registers are clocked, which the locked bench cannot see. Both are caught by
the gating check (``make gating-checks-survivors``, 94,842 and 1,516
mismatching cycles of 95,983), which sign-off's mutant count does not run.

Trials of the flow
------------------

Trial 1 ran the 1.1 flow on the new RTL to global route. The tree builder
reached the gates' clock pins as early as 1.25 ns at ss, took the six pool
banks' gate-to-pin nets as clock nets of their own and built a tree below
each pool gate (a root and a leaf buffer at least), because the pool gates
stood far from their pins, in the pool read region (see trial 2). The buffer
manager's gates drove their pins directly.

Trial 2 placed each gate beside its pin before global placement (on the
pin's edge, just outside the 10 um halo, held FIRM during global placement
and legalized after) and marked each gate's output net, so that the builder
takes the gate as a leaf. Detailed placement then stopped on its own check:

.. code-block:: text

   clock gates: u_pool.g_bank\[0\].u_sram.u_clk0_gate.u_gate is 1987.6 um from its pin, over 30.0
   ...
   Error: detail_place.tcl, 21 clock gates: 12 gates stand over 30.0 um from their pins

All twelve were the pool's. The floorplan puts every ``u_pool.*`` cell in the
pool read region, under the read edges of row 1, and legalization moved the
gates into it. The region now leaves out the gates. Trial 2 then reached
global route with every gate within 30 um of its pin: on placement wires, the
SRAM pins were 2.66 to 3.05 ns at ss and the registers 2.64 to 2.74 ns, and
repair left no failing path in either mode.

Layout
------

The whole flow from synthesis to GDS ran in about 6 minutes at 4 threads.

.. code-block:: text

   synthesis: 31,621 cells (31,709 in 1.1); placed 36,917 standard cells, 455 of them spares
   spares: 35 clusters, 455 cells (34 and 442 in 1.1; the new placement gives hclk and the
     rate controller one more tile of 32 flops each, and the buffer manager one fewer)
   clock gates: all 18 within 30.0 um of their pins
   global route: first routes 6,784 tracks over, 0 after three extra iterations;
     tightest area (814.2, 276.0) um at 107%
   decap cells placed: 44770, 584045.1 um2, about 2.11 nF; 29.8% of the band's free sites
   detail route: 0 router violations, 0 antenna violations
   antenna eco: 12 buffers, 0 router violations
   utilization 45.08% (own check)

Final timing of the flow on extracted wires: func setup +0.24 ns
(``core_clk``) and +0.19 ns (lane outputs) at ss, hold +0.11 ns at ff
(asynchronous group) and +0.14 ns on ``core_clk``; shift setup +19.47 ns at
ss, hold +0.58 ns at ss.

Clock trees (own clock-tree check, extracted wires):

.. code-block:: text

   clock      sinks      min     mean      max    skew   limit insertion    limit  verdict
   core_clk    7361    2.436    2.658    2.829   0.393     0.6     2.829      3.5  pass   (ss)
   core_clk    7361    1.336    1.470    1.554   0.218     0.6     1.554      3.5  pass   (tt)
   core_clk    7361    0.898    0.989    1.038   0.140     0.6     1.038      3.5  pass   (ff)
   lclk         156    1.064    1.129    1.144   0.080     0.5     1.144      3.0  pass   (ss)

   SRAM clock gates of core_clk at ss: gate clock pin 2.240 to 2.495 ns, macro pin 2.553 to
   2.829 ns, gate to pin 0.312 to 0.391 ns, 9 to 12 tree stages above each gate
   cells of the clock trees, all clocks: buf_6 295, buf_12 111, inv_6 79, clkinv_16 54,
   sdlclkp_4 44, inv_8 43, clkinv_8 38, buf_8 33, inv_16 28, clkinv_4 26, sdlclkp_1 25,
   buf_16 22, ... (945 cells, 87 of them gates)

The insertion of 2.829 ns is 0.55 ns below release 1.1's 3.377 ns and under
the plan's aim of about 3.3 ns; the latest gate clock pin (2.495 ns) is under
the plan's bound of about 3.0 ns. The tree builder built this with the gates
as leaves, without a hand-built trunk or spine. In the flow's final clock
report the SRAM pins stand -0.084 to +0.186 ns from the mean of the registers
on their port at ss, and -0.052 to +0.048 ns at ff. The builder chose
``buf_6`` and ``buf_12`` for most of the core_clk tree, where release 1.1's
tree had ``clkbuf_8`` and ``clkbuf_16``; sign-off's clock checks (slew
106.7 ps, port skew 0.062 ns) pass with them.

Whole sign-off of the layout
----------------------------

``signoff run signoff/osm_top.toml -j 8 --out build/signoff/full`` on the
layout of commit fd02790, with the project's power goal in the
configuration:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 575 s
   PASS  power        5 of 5 items passed, 766 s
   PASS  rtl          6 of 6 items passed, 950 s
   PASS  lvs          11 of 11 items passed, 1314 s
   PASS  gatesim      24 of 24 items passed, 2106 s
   PASS  mutants      2 of 2 items passed, 2305 s
   PASS  drc          3 of 3 items passed, 2673 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
           fail power_mw: 67.323, recorded as 113.22 (within 2.26)
           fail wire_length_um: 2.7024e+06, recorded as 2.6456e+06 (within 5.29e+04)
   SIGNOFF FAIL osm_top (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed; the record failed because the power and
the wire length moved, as the release meant them to. ``runs/signoff.csv`` was
then recorded again from this layout (``--only
size,slack,power,routing,placement,parasitics,bench,goals --record``).

Figures: func setup +0.195 ns (ss), +0.244 (tt), +0.244 (ff); func hold
+0.267, +0.181, +0.121 (ff); shift setup +2.181, +7.165, +9.198; shift hold
+0.578, +0.261, +0.132; port skew 0.062 ns; clock slew 106.7 ps; IR drop
0.0385% (0.69 mV); DRC 0; LVS clean; mutants 28 of 30 and 15 of 20; coverage
97.99% lines and 96.98% branches; payload 100%; power 67.32 mW.

Power against the estimate
--------------------------

``scripts/power_breakdown.py`` on this run's power group, with the same
activity file (``scripts/activity.sh`` gives the same counts on the RTL of
1.1 and 1.2):

.. code-block:: text

   class                                 1.1 mW   1.2 mW   change
   SRAM clock pins (Liberty)              38.50     6.29   -32.21   (estimate -32.21)
   clock trees and gates                  16.14    11.60    -4.54   (not estimated)
   sequential                             26.52    17.21    -9.31
   combinational                           4.92     5.08    +0.16
   leakage                                 0.14     0.14     0.00
   SRAMs' own power from the limits       27.00    27.00     0.00
   total                                 113.22    67.32   -45.90   (estimate -43.09, to 70.1)

   group                             1.1 mW   1.2 mW   saved   estimated
   pacer accumulators                  2.05     0.08    1.97      2.30
   pacer current and next counts       3.27     0.00    3.27      3.83
   pacer staged counts                 1.64     0.02    1.62      1.90
   per-flow credit state               2.52     0.04    2.48      2.91
   four groups                         9.48     0.14    9.34     10.94

The SRAM saving equals the estimate, because the macros' Liberty charges a
fixed energy per edge and the gated pins now toggle exactly in the selected
cycles (a pool pin 2.02e7 edges a second, against 1.67e8). The groups saved
9.34 mW, 15% under the Liberty estimate: the estimate took each flop's whole
clock-pin energy at one table point, and the flops' own 1.1 power was
already below it. The trees gave 4.54 mW more that the estimate left out:
the subtrees below the register gates toggle only with them, and the SRAM
pins no longer hang on leaf buffers. The measured 67.32 mW is 17.7 mW under
the goal of 85 mW.

Own checks
----------

``make own-checks`` on this layout: 10 passed, 0 failed (lane table, clock
tree, utilization, netlist reset, scan shift with every chain at its full
length, npc.2 pairs, buffer manager checks, SRAM derates, spare table, gating
checks with 138 checkers over 13,245,654 cycles of the workload and 9
checkers in the gating bench, 5,382 cycles with the test enable high). The
hand-off views were built again from this layout (``make handoff``) and
passed their check; the lane arcs of the views are 0.08 ns pessimistic at ss
against the design (0.12 ns in 1.1).
