Release 1.2 sign-off
====================

Release 1.2 is commit 7c7fc94. It holds the RTL of commit da95dca (the clock
gates of the 18 SRAM ports and of four idle register groups), the flow that
places each SRAM gate beside its pin, the project's power goal of 85 mW, and
``runs/signoff.csv`` recorded from the 1.2 layout. Two whole runs were made at
that commit, one after the other, in a clean clone beside the project's lock
folder, with ``build/`` linked to an empty folder. CI ran on another clean
clone of the same commit before them.

``make signoff`` from a clean clone
-----------------------------------

The command rebuilt the design from synthesis to GDS at the flow's pinned
four threads, ran the whole sign-off at 8 jobs, then the ten own checks and
the SRAM path report. It ended with exit 0 after about 3,340 s, of which DRC
took 2,745 s::

    PASS  slack        42 of 42 items passed, 589 s
    PASS  power        5 of 5 items passed, 902 s
    PASS  lvs          11 of 11 items passed, 1844 s
    PASS  gatesim      24 of 24 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2745 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=31621 ... power_mw=67.323 period_ns=12 setup_slack_ns=0.19479 hold_slack_ns=0.121 ...
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    10 passed, 0 failed
    exit 0

The goals group holds the project's power goal (67.323 mW, at most 85), the
payload (100%, at least 99.5) and the die area (6,382,306 um2, at most
6,390,000). The record check compared the run with ``runs/signoff.csv``,
recorded from the working build's layout before the release commit.

The rebuilt database is the one of the working build from which the
documents take their figures (commit fd02790, the same flow inputs). The
routed DEF and the synthesized netlist have the same MD5 sums
(``77b0fd7e...`` and ``56f0eb8c...``). The GDS has the same size, and of its
11,239,302 records only the library header and the 545 structure headers
differ, which hold the time stamps. The SRAM path reports at ss and ff are
identical to the working build's.

``signoff run --release``
-------------------------

Then, in the same clone and build, the release run
``signoff run signoff/osm_top.toml --release -j 8 --out build/signoff/release``
ended with exit 0 after about 2,610 s. Its report carries ``"release": true``
and nothing open or not run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2602 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run: setup +0.1948 ns and hold
+0.1210 ns, 31,621 synthesized cells, 67.32 mW, IR drop 0.0385%, 0 DRC
violations, mutants 93.3% over all modules and 75% in control.

The hand-off views were rebuilt from the same layout in the working build
(``make handoff``) and passed their own check. Their port arcs agree with the
routed design's timing within 5 ps, but for the lane arcs, which are 0.083 ns
pessimistic at ss, 0.048 ns at tt and 0.033 ns at ff.

Figures
-------

Worst slack of sign-off's timing check on extracted wires, in ns (setup over
setup, output setup and recovery; hold over hold, output hold and removal):

====== ============= ============ ===========
Mode   Corner        Setup        Hold
====== ============= ============ ===========
func   ss 1.60 V     +0.195       +0.267
func   tt 1.80 V     +0.244       +0.181
func   ff 1.95 V     +0.244       +0.121
shift  ss 1.60 V     +2.181       +0.578
shift  tt 1.80 V     +7.165       +0.261
shift  ff 1.95 V     +9.198       +0.132
====== ============= ============ ===========

The worst functional setup is the lane output ``tx_ctl[3]`` against its
forwarded clock, the worst register-to-register setup a flow's credit state
(+0.375 ns at ss), and the worst hold the removal check of the AHB slave's
address register at ff (+0.121 ns).

================================ ===============================================
Check                            Result
================================ ===============================================
rtl                              81 outputs, 7,676 registers' next states and
                                 7,586 registers' clocks proved, no
                                 ``[[retimed]]`` entry
equiv                            7,606 registers and their clocks proved against
                                 the synthesized netlist
mutants                          28 of 30 over all modules, 15 of 20 in control
coverage                         lines 97.99%, branches 96.98%
gatesim                          24 of 24
drc                              0 violations of 236 rules (density not
                                 checked, SRAMs as black boxes)
lvs                              clean, SRAMs as black boxes
ir                               0.0385% on VDD, 0.0282% on VSS
power                            67.32 mW at tt, 33.43 mW in the SRAMs with
                                 the limits' 3 mW each (113.22 and 65.64 mW in
                                 release 1.1)
goals                            power 67.32 mW (at most 85), payload 100%,
                                 die area 6,382,306 um2
clocks                           port skew 0.062 ns, clock slew 106.7 ps
own checks                       10 of 10: lane table, clock trees (core_clk
                                 0.393 ns skew and 2.829 ns insertion at ss),
                                 utilization 45.08%, netlist reset, scan
                                 shift, npc.2 abutments, buffer manager
                                 checks, SRAM derates, spare cells (35
                                 clusters, 455 cells), gating checks
================================ ===============================================

CI
--

``.ci/run`` on a clean clone at commit 7c7fc94 passed 14 of 14 steps in
1,040 s, against the release's bound of about 1,100 s. The testbench,
coverage and mutants in sign-off took 594 s, the buffer manager checks
115 s, the gating check 98 s and its bad input 9 s, and the early sign-off
157 s. A first CI run was stopped and started again on a new clone and build
folder, because a sign-off job of an earlier, stopped run was still writing
into the same build folder.
