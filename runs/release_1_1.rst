Release 1.1 sign-off
====================

Release 1.1 is commit f785b6d. It holds the RTL of release 1.0, the SRAM
derates from the kit's standard cells, and the flow with the spares and decap
stages and the thinned strip under the first macro row. Two whole runs were
made at that commit, one after the other, in a clean clone beside the
project's lock folder, with ``build/`` linked to an empty folder.

``make signoff`` from a clean clone
-----------------------------------

The command rebuilt the design from synthesis to GDS at the flow's pinned
four threads, ran the whole sign-off at 8 jobs, then the nine own checks and
the SRAM path report. It ended with exit 0 after 3,685 s, of which DRC took
3,144 s::

    PASS  rtl          6 of 6 items passed, 1262 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  gatesim      24 of 24 items passed, 1531 s
    PASS  lvs          11 of 11 items passed, 1745 s
    PASS  mutants      2 of 2 items passed, 2015 s
    PASS  drc          3 of 3 items passed, 3144 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=31709 ... power_mw=113.22 period_ns=12 setup_slack_ns=0.18435 hold_slack_ns=0.11625 ...
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    9 passed, 0 failed
    exit 0 in 3685 s

The rebuilt database is the one of the working build from which the documents
take their figures (commit f6f72fe, with the same flow inputs). The routed DEF
and the synthesized netlist have the same MD5 sums (``4571285c...`` and
``7921a9d8...``). The GDS has the same size, and of its 11,105,091 records
only the 541 library and structure headers differ, which hold the time
stamps. The SRAM path reports at ss and ff are identical to the working
build's.

``signoff run --release``
-------------------------

Then, in the same clone and build, the release run
``signoff run signoff/osm_top.toml --release -j 8 --out build/signoff/release``
ended with exit 0 after 2,599 s. Its report carries ``"release": true`` and
nothing open or not run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 2588 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run: setup +0.1844 ns and hold
+0.1163 ns, 31,709 synthesized cells, 113.22 mW, IR drop 0.0605%, 0 DRC
violations, mutants 96.7% over all modules and 75% in control.

The hand-off views were rebuilt from the same layout in the working build
(``make handoff``) and passed their own check. Their stand-alone constraints
carry the SRAM derates, and their port arcs agree with the routed design's
timing within 5 ps, but for the lane arcs, which are 0.117 ns pessimistic at
ss, 0.067 ns at tt and 0.046 ns at ff.

Figures
-------

Worst slack of sign-off's timing check on extracted wires, in ns (setup over
setup, output setup and recovery; hold over hold, output hold and removal):

====== ============= ============ ===========
Mode   Corner        Setup        Hold
====== ============= ============ ===========
func   ss 1.60 V     +0.184       +0.271
func   tt 1.80 V     +0.242       +0.190
func   ff 1.95 V     +0.242       +0.116
shift  ss 1.60 V     +2.039       +0.574
shift  tt 1.80 V     +7.105       +0.242
shift  ff 1.95 V     +9.168       +0.118
====== ============= ============ ===========

The worst functional setup is the lane output ``tx_data[2]`` against its
forwarded clock, the worst register-to-register setup the pacer's accumulator
(+0.568 ns at ss), and the worst hold the removal check of the lanes' late
count at ff (+0.116 ns).

================================ ===============================================
Check                            Result
================================ ===============================================
rtl                              7,658 registers and 481 macro inputs proved,
                                 no ``[[retimed]]`` entry, no entry for the
                                 spare cells
mutants                          29 of 30 over all modules, 15 of 20 in control
coverage                         lines 97.98%, branches 97.12%
gatesim                          24 of 24
drc                              0 violations of 236 rules (density not
                                 checked, SRAMs as black boxes)
lvs                              clean, SRAMs as black boxes
ir                               0.0605% on VDD, 0.0601% on VSS
power                            113.22 mW at tt, 65.64 mW in the SRAMs
clocks                           port skew 0.073 ns, clock slew 108.9 ps
own checks                       9 of 9: lane table, clock trees, utilization
                                 45.06%, netlist reset, scan shift, npc.2
                                 abutments, buffer manager checks, SRAM
                                 derates, spare cells (34 clusters, 442
                                 cells, all placed)
================================ ===============================================

CI
--

``.ci/run`` on a clean clone at commit 0bc1ae6, after the release commit
(tests of the spare and decap checks and record fixes), passed 12 of 12 steps
in 877 s against its limit of 1,200 s. The testbench, coverage and mutants
in sign-off took 546 s, the buffer manager checks 102 s and the early
sign-off 165 s. The spares stage runs inside the placement that CI builds
and the decap stage after it, so CI gained only the derate check, its bad
input and the spare cases (7 s in all).
