Trial synthesis and the choice of NUM_FLOWS
===========================================

The first synthesis of the full RTL at the planned 64 flows gave 50,499 cells
(11,269 registers), and the same RTL placed 56,621 logic cells at 48.5%
utilization. The plan expects about 37,000 placed cells, so ``NUM_FLOWS`` was
set from placed counts of the same flow on copies of the RTL. Cells exclude
taps, fill and decap.

========= =========== ====== =========== ==============
NUM_FLOWS Synthesized Placed Utilization core_clk slack
========= =========== ====== =========== ==============
32        31,313      35,337 44.7%       +0.47 ns
34        35,232      39,704 45.5%       +0.16 ns
40        38,269      43,023 46.0%       +0.04 ns
48        42,752      47,780 46.9%       +0.31 ns
64        51,110      57,086 48.5%       -0.02 ns
========= =========== ====== =========== ==============

The 64-flow row comes from an earlier snapshot of the RTL than the others.
Above 32 flows the count jumps, because the flow number gains a bit and every
per-flow table widens. 32 flows place 35,337 cells, 1,663 below the plan, and
34 flows place 39,704, 2,704 above it, so ``NUM_FLOWS`` is 32 (commit
d6a7a65). No function was added or removed to reach the size.

Cells per unit
--------------

At 32 flows, from ``build/synth/unit_cells.txt`` of the synthesis at commit
d6a7a65:

=============== ====== ===============================
Unit            Cells  Plan at 64 flows (estimate)
=============== ====== ===============================
osm_pacer       11,125 17,000
osm_ingress     6,670  4,000
osm_regs        4,388  3,500 (with the AHB slave)
osm_rate        3,169  2,500
osm_async_fifo  2,094  3,000
osm_assembler   1,744  2,500 (with lanes and wrappers)
osm_bufmgr      1,133  2,500
osm_ahb_slave   281
osm_pool        210
osm_lane_tx     210
top level       52
total           31,076
=============== ====== ===============================

At 64 flows the pacer alone was 22,721 cells against its estimate of 17,000,
and the ingress 12,296 against 4,000. The per-flow state of the ingress (held
credits and claims with their adders and quota comparators) and of the pacer
(three counts and an accumulator per flow) scales with the flow count, which
the plan's estimate did not allow for.

What was not checked: the size at 33 flows, and whether a design at 64 flows
would close timing after the clock trees.
