Release 3.0 sign-off of osm_top_64
==================================

The whole sign-off ran on the release 3.0 layout of ``osm_top_64`` (run record
Release 3.0 layout, final DEF ``dfbd6377...``) at commit 6b58798 with
``signoff run signoff/osm_top_64.toml -j 8 --out build/osm_top_64/signoff/full
--record``, in 4,207 s. Every check of the layout, the timing and the decks
passed. The locked testbench decided the rest: four of its twelve runs miss at
64 flows (tb/pending), and sign-off judges coverage, mutants, power, IR drop
and the payload goal only from runs that pass.

Result
------

============ =========================================================================== =========
Check        Result                                                                      Verdict
============ =========================================================================== =========
lock, design 3 and 14 items                                                              pass
size         50,831 cells at synthesis, ceiling 120,000                                  pass
structure,   equivalence of the final netlist, 14 crossings, register proofs             pass
equiv,
crossings,
rtl
bench        13 of 17 items; the four listed runs miss                                   open
gatesim      16 of 24 items; the same four runs miss on both netlists                    fail
coverage,    need every run to pass                                                      error
mutants
power, ir    need the workload run to pass on the final netlist                          error
goals        die area 7,020,753 um2 of at most 7,200,000 passes; payload and power       error
             have no figure
placement,   legal, inside, on the grid, supplies joined                                 pass
macros, grid
routing,     met1 to met4 for signals, no open or short, antennas repaired               pass
antenna
parasitics,  setup and hold met at ss, tt and ff in func, shift and capture              pass
slack,
corners
clocks, sdc, skew 0.341 ns and latency 2.658 ns by sign-off's measure, every endpoint    pass
constrained, timed, 36 exceptions with reasons
exceptions
electrical   transition, capacitance and fanout                                          pass
drc, lvs     0 violations; 11 of 11 LVS items (SRAMs as black boxes)                     pass
faults       the restored release 1.2 transmitter fails the bench                        pass
============ =========================================================================== =========

Verdict: SIGNOFF FAIL, since gatesim, coverage, mutants, power, IR and goals
were not yet on the pending list. They fail for one cause, the workload run,
which misses on the locked pacer vectors alone (``tests/cases/pacer_case*.hex``
hold 32 flows) while every other check of the run passes and it prints a
payload of 100.000%. tb/pending now lists each of them with that reason.

A second run took only the groups that depend on the bench against the new
list (``--only lock,design,bench,coverage,mutants,gatesim,power,ir,goals -j 8
--out build/osm_top_64/signoff/listed``). Bench, coverage, mutants, gatesim,
power and IR came out OPEN, and the payload and power goals open on their
rows. The die area goal measured no figure there, since the partial run
reads no layout, and passed in the whole run. A whole run against the list
is still to be made; by these two runs it can end in SIGNOFF OPEN at best.

Timing
------

Worst slack on sign-off's extraction, in ns:

======= ========== ========== ========== ========== ========== ==========
Mode    Setup ss   Setup tt   Setup ff   Hold ss    Hold tt    Hold ff
======= ========== ========== ========== ========== ========== ==========
func    +0.203     +0.249     +0.247     +0.246     +0.214     +0.109
shift   +2.400     +7.280     +9.253     +0.492     +0.214     +0.109
capture +2.400     +7.280     +9.253     +0.492     +0.214     +0.109
======= ========== ========== ========== ========== ========== ==========

``osm_top``'s release 2.0 sign-off read +0.199, +0.246 and +0.246 for setup
and +0.258, +0.170 and +0.098 for hold in ``func``. The worst SRAM read keeps
+0.484 ns of setup at ss (link table L0, port 1) under the typical views and
their derates, where ``osm_top`` keeps +1.11 ns (``make CONFIG=osm_top_64
sram-paths``).

Own checks
----------

``make CONFIG=osm_top_64 own-checks`` on the same layout, with sign-off's
extraction where a check reads one: 13 passed, 3 listed misses, 0 failed.

=================== ================================================================= ===========
Check               Result                                                            Verdict
=================== ================================================================= ===========
clock-tree          ``core_clk`` 3.018 ns, skew 0.368 ns at ss; 1.127 ns, 0.155 at ff  pass
lane-table          ss -0.196 to -0.099 ns, ff -0.086 to -0.069 ns                    pass
duty-cycle          SRAM pins -0.036 to -0.145 ns, ``tx_fclk`` -0.091 to -0.097 at ss pass
utilization         44.96%                                                            pass
gating-checks       202 checkers, 20,842,764 workload cycles, 0 mismatches            pass
toggle-checks,      no short level on the RTL or the final netlist                    pass
toggle-netlist
netlist-reset,      reset PASS; 8 chains, 11,415 flops, no SRAM edge in shift         pass
scan-shift
spare-table,        49 clusters, 637 cells; 20 abutments beside padded ``conb_1``     pass
npc-pairs
sram-derates        every mode                                                        pass
bufmgr-checks       11 of 12 runs; pacer_spread reaches none of three covers          listed
clock-rule          one met3 wire 0.520 um from a rule net (run record Release 3.0    listed
                    layout)
clock-slew          11 of 14,051 pins over 0.22 ns at ss by at most 0.008 ns          listed
=================== ================================================================= ===========

The hand-off views of the same layout (``make CONFIG=osm_top_64 handoff``, in
``build/osm_top_64/handoff``) pass their own check (check_views PASS).

What is still open
------------------

- Power and IR drop at 64 flows are unmeasured. The specification's estimate
  from the release 2.0 breakdown is 84.45 mW against the 85 mW goal.
- Coverage and mutants at 64 flows are not judged. The RTL and the testbench
  are shared, and ``osm_top``'s sign-off judges both (release 2.0: coverage
  98.09% and 97.12%, mutants 28 of 30 and 15 of 20).
- The release run (``--release``) of ``osm_top_64`` cannot pass while any row
  of tb/pending stands, and the rows stand as long as the locked testbench
  holds 32-flow pacer vectors and trial timings built around a 32-flow
  register write.
