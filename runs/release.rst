Release 1.0 sign-off
====================

Release 1.0 is commit e4e8755, which holds the RTL of the closure (review
findings C-1 to C-6) and the flow that builds its layout. Two whole runs were
made at that commit, one after the other, in a clean clone beside the
project's lock folder, with ``build/`` linked to an empty folder.

``make signoff`` from a clean clone
-----------------------------------

The command rebuilt the design from synthesis to GDS at the flow's pinned
four threads, ran the whole sign-off at 8 jobs, then the own checks. It ended
with exit 0 after 3,272 s, of which DRC took 2,717 s::

    PASS  rtl          6 of 6 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1261 s
    PASS  lvs          11 of 11 items passed, 1522 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 2717 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    7 passed, 0 failed
    make signoff: exit 0 after 3272 s

The rebuilt database is the one of the working build. The routed DEF and the
synthesized netlist have the same MD5 sums as those that the flow had built
stage by stage from the same files (``7cb853d1...`` and ``81bac859...``), and
the GDS differs only in the 2,180 bytes of its time stamps.

``signoff run --release``
-------------------------

Then, in the same clone and build, the release run
``signoff run signoff/osm_top.toml --release -j 8 --out build/signoff/release``
ended with exit 0 after 2,506 s. Its report carries ``"release": true`` and
nothing open or not run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 2492 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first run: setup +0.2005 ns and hold
+0.1138 ns, 31,761 synthesized cells, 113.08 mW, IR drop 0.0605%, 0 DRC
violations, mutants 96.7% over all modules and 75% in control.

Figures
-------

Worst slack of sign-off's timing check on extracted wires, in ns (setup over
setup, output setup and recovery; hold over hold, output hold and removal):

====== ============= ============ ===========
Mode   Corner        Setup        Hold
====== ============= ============ ===========
func   ss 1.60 V     +0.201       +0.251
func   tt 1.80 V     +0.247       +0.193
func   ff 1.95 V     +0.246       +0.114
shift  ss 1.60 V     +1.708       +0.584
shift  tt 1.80 V     +6.944       +0.261
shift  ff 1.95 V     +9.077       +0.130
====== ============= ============ ===========

The worst functional setup is the lane output ``tx_ctl[3]`` against its
forwarded clock, the worst register-to-register setup the pacer's accumulator
(+0.714 ns at ss), and the worst hold the removal check of the lanes' event
toggle at ff (+0.114 ns).

================================ ===============================================
Check                            Result
================================ ===============================================
rtl                              7,658 registers and 481 macro inputs proved,
                                 no ``[[retimed]]`` entry
mutants                          29 of 30 over all modules, 15 of 20 in control
coverage                         lines 97.98%, branches 97.12%
gatesim                          24 of 24 (12 runs on the synthesized and on
                                 the final netlist)
drc                              0 of 236 KLayout rules (density not checked)
lvs                              500,770 instances, 38,722 nets, 200 ports;
                                 SRAMs as black boxes
ir                               0.061% on VDD, 0.060% on VSS (1.09 mV)
power                            113.1 mW at tt on the workload run
clocks                           port skew 0.111 ns on core_clk at ss (0.5),
                                 clock slew 108 ps at tt (150)
goals                            die 6,382,310 um2 (at most 6,390,000), payload
                                 100%
own checks                       7 of 7: lanes -0.195 to -0.097 ns (ss), -0.084
                                 to -0.070 ns (ff), tx_fclk spread 0.059 ns;
                                 core_clk skew 0.288 ns, insertion 2.990 ns at
                                 ss; utilization 45.02%; reset and scan
                                 simulation of the final netlist; npc.2 pairs;
                                 buffer manager checks in both simulators
================================ ===============================================

What was not checked
--------------------

Sign-off's DRC did not check density, LVS took the SRAMs as black boxes, and
the SRAMs are timed with their typical view at every corner. The power figure
leaves out glitch power. The hand-off views were built and checked on the
layout of the working build, whose DEF is the one rebuilt here.
