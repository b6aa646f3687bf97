Release 3.2: clock trees bounded by load
========================================

The layouts of release 3.1 missed the clock-path transition limit of
0.22 ns at ss on both configurations: 9 of 9,260 ``core_clk`` tree pins of
``osm_top`` at up to 0.2277 ns and 52 of 14,183 of ``osm_top_64`` at up to
0.2589 ns, on sign-off's extraction (run record Release 3.1). This record
covers the cause, the change to the clock plan (commit 4c5d4f6), the new
layouts, their sign-off runs and what stays open. The RTL, the testbench,
the constraints and every stage before the clock trees are those of release
3.1, and both layouts were rebuilt from the clock tree stage on with the
synthesis, floorplan and placement of release 3.1.

Cause
-----

A script of the session (not committed) read, for every net of the three
trees on the release 3.1 layouts, its driver, loads, pin and wire
capacitance and the slew at its pins, once on sign-off's extraction at ss and
once on the placement estimate that the clock tree stage uses. The nets over
the limit were nets whose wire had grown with the placement, not nets that
the plan's length and fanout bounds should have refused:

========================================================= ========= ===== ====== ======== ========= ========
Net (release 3.1)                                         Driver    Loads HPWL   Wire, pF Estimate  Sign-off
                                                                          um     sign-off slew, ns  slew, ns
========================================================= ========= ===== ====== ======== ========= ========
``osm_top`` ``clk_spine_channel_east_0``                  pair      5     928    0.1746   0.223     0.228
``osm_top`` ``clk_branch_band_5_net``                     clkbuf_16 5     318    0.0958   0.197     0.227
``osm_top`` ``clk_tap_u_pacer_u_count_gate_u_gate_1_net`` clkbuf_16 4     567    0.1145   0.196     0.218
``osm_top_64`` ``clk_branch_u_ingress_u_state_g_flow_48_*`` clkbuf_16 5   549    0.1179   0.235     0.259
``osm_top_64`` ``clk_branch_u_ingress_u_state_g_flow_49_*`` clkbuf_16 5   552    0.1160   0.238     0.258
``osm_top_64`` ``clk_tap_u_pacer_u_acc_gate_u_gate_3_net``  clkbuf_16 3   519    0.1441   0.222     0.250
========================================================= ========= ===== ====== ======== ========= ========

At ss a ``clkbuf_16`` output read about 0.035 ns plus 1.42 ns per pF of its
net, so the limit lies at about 0.13 pF, and the credit-state gates' branch
nets carried 0.157 pF. Over all tree nets, sign-off's wire capacitance was
0.99 (``osm_top``) and 1.03 (``osm_top_64``) times the placement estimate at
the median, 1.36 and 1.34 times at the 99th percentile and at most 1.48
times. Every net whose slowest pin read at most 0.18 ns on the estimate read
at most 0.1999 ns (``osm_top``) and 0.2086 ns (``osm_top_64``) on sign-off's
extraction; the largest gap between the two was 0.030 ns on a ``clkbuf_16``
net and 0.046 ns on a pair's net.

Change
------

The clock plan bounds every net by its load after the plan is placed
(``flow/clock_plan.tcl``, ``bound_tree_nets``, commit 4c5d4f6;
specification, section Clock trees). Each net that a planned buffer or pair
drives is timed on placement wires at ss, and one whose slowest pin reads
over 0.18 ns gets a twin of its driver, fed from the same net, that takes
half of its loads by region. The twin loads the feeding net with one more
input, so it is added only where that net reads at least 0.03 ns under the
bound or its own driver can be split in turn. Where it cannot, because a
port or a register gate drives the chain above, the planned buffers among
the net's loads move a quarter of the way towards its driver, so that their
own nets take more of the wire and are split in turn. The rounds repeat
until no net is over the bound, at most eight times.

A first form let a twin load a gate's drive net whose gate had no room,
which put the pacer gates' outputs of ``osm_top_64`` at up to 0.39 ns on the
estimate; a second form checked the feeding net alone and let tap twins
load drive buffers that could not be split, which left their nets at up to
0.26 ns. The form in the commit looks up the whole chain. Its first run on
each configuration is the layout below; ``osm_top``'s tree was the same in the
second and third forms.

================================ ========================= =========================
Bound                            ``osm_top``               ``osm_top_64``
================================ ========================= =========================
Rounds                           5                         4
Twins                            29                        48
Buffers moved                    0                         77
Nets left over the bound         the ``core_clk`` port     the port, three root pairs'
                                 (0.189 ns) and the west   nets (up to 0.218 ns), the
                                 root pair's net (0.198)   pacer's two gates (0.209),
                                                           a gates pair and three
                                                           pacer leaves (up to 0.188)
================================ ========================= =========================

Layouts
-------

``make layout`` and ``make CONFIG=osm_top_64 layout`` reran the clock tree
stage and every stage after it. Global routing had no edge over its cut
capacity, and detailed routing ended with no router and no antenna
violation on both.

============================ ======================================= =======================================
Item                         ``osm_top``                             ``osm_top_64``
============================ ======================================= =======================================
Final DEF MD5                ``1ffd218159fbea46fd00e66a5f8f4ce6``    ``85f2a36aad939cca1051e94ce89679bf``
Final netlist MD5            ``3fcbf57817886719e27abfebfb505034``    ``4aa30a4388123afd36c04bb5ddef934c``
Flow slack, core_clk, ss     setup +0.54, hold +0.58 ns              setup +0.33, hold +0.53 ns
Utilization (own check)      45.39% (45.23%)                         44.96% (44.89%)
Standard cells, routed       37,955 (37,095)                         59,425 (59,323)
Tree cells                   1,041 (990)                             1,652 (1,594)
============================ ======================================= =======================================

Figures in brackets are release 3.1's. Setup repair after the new trees
used 52 more ``clkinv_16`` as rebuffers on data paths in ``osm_top`` (2
before), which with the tree cells raised its cell area by 2.2% on
sign-off's placement group (464,433 um2 against 454,328).

Clock slew and trees
--------------------

``make clock-slew`` and ``make clock-tree`` on the new layouts, with
sign-off's extraction from ``signoff run --only parasitics``:

================================ ==================== ==================== ==================== ====================
Figure                           ``osm_top`` 3.1      ``osm_top`` 3.2      ``osm_top_64`` 3.1   ``osm_top_64`` 3.2
================================ ==================== ==================== ==================== ====================
Worst tree pin at ss             0.2277               0.2015               0.2589               0.2136
Pins over 0.22 ns at ss          9 of 9,260           0 of 9,352           52 of 14,183         0 of 14,287
Worst tree pin at tt, ff         0.140, 0.103         0.1238, 0.0945       0.159, 0.114         0.1302, 0.1007
``core_clk`` skew, insertion ss  0.318, 2.795         0.340, 2.814         0.415, 3.154         0.460, 3.174
``core_clk`` skew, insertion ff  0.139, 1.045         0.150, 1.060         0.153, 1.174         0.188, 1.182
``lclk`` skew, insertion ss      0.461, 2.199         0.399, 2.215         0.148, 2.268         0.241, 2.293
================================ ==================== ==================== ==================== ====================

The worst pin of ``osm_top`` is now the input of ``clk_trunk_band_west_0``
at the far end of the west root pair's net, which the bound cannot split
because the port feeds it; that of ``osm_top_64`` is a leaf input in the
tree of flow 46's credit-state gate. Both trees meet their skew and
insertion targets (0.6 and 3.2 ns); the derivative's insertion has 0.026 ns
left.

Partial sign-offs
-----------------

``signoff run --only size,placement,routing,power,slack,exceptions,constrained
--record`` on ``osm_top`` and the same without power on ``osm_top_64`` passed
every group and wrote their figures into ``runs/signoff.csv`` (commit
d7e21b3). Worst slack on sign-off's extraction, in ns, with the output
checks:

=================== ======== ======== ======== ======== ======== ======== ==========
Mode                Setup ss Setup tt Setup ff Hold ss  Hold tt  Hold ff  Removal ff
=================== ======== ======== ======== ======== ======== ======== ==========
osm_top func        +0.199   +0.247   +0.246   +0.261   +0.235   +0.112   +0.122
osm_top shift       +2.160   +7.150   +9.159   +0.544   +0.235   +0.112
osm_top capture     +2.160   +7.150   +9.159   +0.544   +0.235   +0.112   +0.295
osm_top_64 func     +0.205   +0.250   +0.248   +0.247   +0.209   +0.109   +0.108
osm_top_64 shift    +2.101   +7.190   +9.202   +0.478   +0.209   +0.109
osm_top_64 capture  +2.101   +7.190   +9.202   +0.478   +0.209   +0.109   +0.177
=================== ======== ======== ======== ======== ======== ======== ==========

``osm_top``'s power on the workload at tt is 70.62 mW (69.47 in release
3.1). The worst SRAM read setup at ss is +0.71 ns (``osm_top``, pool bank 4)
and +0.33 ns (``osm_top_64``, link table L0 into ``free_head``), against
+0.94 and +0.85 ns in release 3.1.

Whole sign-off from clean clones
--------------------------------

``make signoff`` builds a configuration from its RTL to GDS, runs its whole
sign-off, the own checks and the SRAM path report, and then gives its
verdict. Each configuration ran in a clean clone inside the project's folder
with an empty build folder, one after the other, at commit d7e21b3.

``make signoff SIGNOFF_CONFIGS=osm_top`` ended with exit 0 in 34 min 45 s,
with the final DEF ``1ffd2181...`` and netlist ``3fcbf578...`` of the
working build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  bench        17 of 17 items passed, 392 s
    PASS  slack        63 of 63 items passed, 455 s
    PASS  power        5 of 5 items passed, 621 s
    PASS  clocks       33 of 33 items passed, 655 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  lvs          11 of 11 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 113 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=4.6443e+05 wire_length_um=2.785e+06 power_mw=70.616
      period_ns=12 setup_slack_ns=0.1992 hold_slack_ns=0.11212 timed_endpoints=60065 ...
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels
    ...
    17 passed, 0 listed misses, 0 failed
    make signoff: osm_top signed off

Coverage read 98.04% of lines and 97.14% of branches, as in the whole
sign-off of release 3.1 at 47b3d0e (the release 3.1 documents gave the
98.21% and 97.28% of an earlier partial run); mutants 28 of 30 and 15 of 20.
IR drop is 0.0385% on VDD and 0.028% on VSS. Sign-off's clock checks read
119 ps at the clock pins at tt (limit 150 ps) and a skew at the port
registers of at most 0.090 ns on ``core_clk``, 0.121 ns on ``lclk`` and
0.086 ns on ``hclk`` at ss. LVS compared 477,594 instances, 40,189 nets and
200 ports.

``make signoff SIGNOFF_CONFIGS=osm_top_64`` ended in 36 min 1 s. Its flow
had been built first in the same clone (``make CONFIG=osm_top_64 -f
flow/Makefile flow layout``, the final DEF ``85f2a36a...`` of the working
build), so the run went on to the sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  bench        13 of 17 items passed, 340 s
    OPEN  coverage     1 of 2 items passed, 346 s
    OPEN  power        0 of 1 items passed, 550 s
    OPEN  ir           0 of 1 items passed, 550 s
    OPEN  mutants      0 of 1 items passed, 576 s
    PASS  slack        63 of 63 items passed, 728 s
    PASS  clocks       33 of 33 items passed, 877 s
    OPEN  gatesim      16 of 24 items passed, 1126 s
    PASS  lvs          11 of 11 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1828 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 92 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN osm_top_64 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels
    figures: synth_cells=51108 ... cell_area_um2=7.2291e+05 wire_length_um=4.1939e+06
      period_ns=12 setup_slack_ns=0.20523 hold_slack_ns=0.10779 timed_endpoints=89808 ...
    ...
    16 passed, 1 listed misses, 0 failed
    make signoff: osm_top_64 not signed off: sign-off says SIGNOFF OPEN; 1 own checks are listed misses

Every open item is a row of ``tb/pending``, from the four runs that miss at
64 flows as in release 3.0, and the listed own miss is the buffer manager's
``pacer_spread`` covers. The clock slew check passes at every corner.
Sign-off's clock checks read 122 ps at the clock pins at tt and a skew at
the port registers of at most 0.102 ns on ``core_clk``, 0.128 ns on
``lclk`` and 0.210 ns on ``hclk`` at ss. LVS compared 565,698 instances,
62,429 nets and 202 ports.

The hand-off views of both layouts were built by ``make handoff`` and ``make
CONFIG=osm_top_64 handoff`` in the working build and pass their check. The
lane table, the spare table, the SRAM access budget tables and the layout
pictures were regenerated from the same layouts.

The release run ``signoff run signoff/osm_top.toml --release -j 8 --out
build/signoff/release`` then ran in the clone of ``osm_top``'s sign-off,
brought to commit ec40344, which changes only documents and records, on the
same build. It ended with exit 0 in 21 min 51 s::

    PASS  drc          3 of 3 items passed, 1224 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 81 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels

with the figures of the ``make signoff`` run and nothing open. Release 3.2 is
commit ec40344.

CI at commit ec40344, in a clean clone with an empty home, passed 28 of 28
steps (20 for ``osm_top``, the verdict's self-test among them, and 8 for
``osm_top_64``) in 554 s.

What failed or stays open
-------------------------

- The derivative's ``core_clk`` insertion at ss is 3.174 ns against its
  3.2 ns target, and its skew grew from 0.415 to 0.460 ns. The SRAM read
  setup of its link table L0 fell to +0.33 ns.
- The nets that the bound cannot split (the port's and the root pairs' nets,
  the pacer gates' outputs) read up to 0.2015 ns (``osm_top``) on sign-off's
  extraction; a change that lengthens a root pair's net has no bound behind
  it but the plan's root reach.
- The calibration of the bound (0.18 ns on the estimate, 0.03 ns of room) is
  taken from the release 3.1 layouts alone.
- The open items of release 3.1 other than the clock slew stay open
  (run record Release 3.1, What failed or stays open).
