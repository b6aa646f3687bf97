Cuxhaven-OSM release notes
==========================

After release 3.2
-----------------

Commit 46c21fb adds one test to the bench and one fault to sign-off, and
changes no RTL, constraint or layout:

- The ``sweep_fabric`` run writes a ``LIMITS`` maximum of 4096, the largest
  that the register takes, and expects OKAY and the value read back (check
  ``limits_maximum_4096``). The bench wrote 4097 only, so a write check that
  also refused 4096 passed every test.
- Both sign-off configurations plant that check as the fault
  ``limits_maximum_4096_rejected``, which the ``sweep_fabric`` run fails.

The sign-off of both configurations at that commit gives the figures of
release 3.2 (run record LIMITS maximum at 4096). The bench still writes no
``PERIOD`` of 4096, ``CTRL`` quota of 768 or ``SHAPE`` target of 768, the
largest legal values of those rules.

Release 3.2
-----------

Release 3.2 builds the clock trees of both configurations again so that
every tree pin meets the clock-path transition limit of 0.22 ns at ss, tt
and ff in every mode, which release 3.1 missed at ss on both. The RTL, the
testbench, the constraints, the floorplan and the placement are those of
release 3.1, and the layouts differ from the clock tree stage on. ``osm_top``
is signed off on its new layout, and ``osm_top_64`` stays open on the rows
of ``tb/pending`` as in release 3.0 (run record Release 3.2).

What changed
~~~~~~~~~~~~

- The clock plan bounds every net by its load once the plan is placed. Each
  net that a planned buffer or pair drives is timed on placement wires at ss,
  and one whose slowest pin reads over 0.18 ns gets a twin of its driver, fed
  from the same net, that takes half of its loads by region, where the
  feeding net has room for one more input; otherwise the planned buffers
  among its loads move towards its driver (specification, section Clock
  trees). The trees of release 3.1 had nets whose loads placement had spread,
  such as a band branch of ``osm_top`` whose net grew to 480 um and the
  credit-state gates of ``osm_top_64`` whose twenty registers lay up to
  480 um apart, and a channel spine segment with no margin for a few percent
  more coupling. The bound split 29 nets of ``osm_top``'s trees and 48 of
  ``osm_top_64``'s and moved 77 buffers of the latter's pacer trees.
- ``make signoff`` calls a configuration signed off only where sign-off says
  SIGNOFF PASS, no own check failed or is a listed miss, and every step ended
  with exit 0. Otherwise it prints the reasons and ends with exit 1.
- The own checks no longer list the clock-path transition as a miss of
  either configuration.

The two configurations
~~~~~~~~~~~~~~~~~~~~~~

Cells per unit are those of release 3.1, from the same synthesis. The other
figures are of the layouts of commit 4c5d4f6, from their sign-off and own
checks (run record Release 3.2). Timing is sign-off's worst slack over every
path, on its extraction, in ns; hold includes the output hold.

============================================ ======================== ========================
Figure                                       ``osm_top``              ``osm_top_64``
============================================ ======================== ========================
Synthesized cells in all                     31,910                   51,108
Standard and spare cells, routed             37,955 and 468           59,425 and 598
Die area (goal), mm2                         6.382 (6.39)             7.021 (7.2)
Utilization                                  45.39%                   44.96%
func setup, ss / tt / ff                     +0.199 / +0.247 / +0.246 +0.205 / +0.250 / +0.248
func hold, ss / tt / ff                      +0.261 / +0.235 / +0.112 +0.247 / +0.209 / +0.109
func removal at ff                           +0.122                   +0.108
shift and capture setup, ss                  +2.160                   +2.101
shift and capture hold, ss / tt / ff         +0.544 / +0.235 / +0.112 +0.478 / +0.209 / +0.109
Worst SRAM read setup at ss                  +0.71                    +0.33
``core_clk`` skew, insertion at ss           0.340, 2.814             0.460, 3.174
``core_clk`` skew, insertion at ff           0.150, 1.060             0.188, 1.182
``lclk`` skew, insertion at ss               0.399, 2.215             0.241, 2.293
``lclk`` skew, insertion at ff               0.185, 0.862             0.106, 0.896
Tree cells                                   1,041                    1,652
Worst clock-path transition, ss / tt / ff    0.2015 / 0.1238 / 0.0945 0.2136 / 0.1302 / 0.1007
Lanes at ss                                  -0.181 to -0.090         -0.197 to -0.100
Lanes at ff                                  -0.080 to -0.067         -0.086 to -0.070
``tx_fclk`` spread, ss and ff                0.028, 0.009             0.089, 0.035
Power at tt in the workload run (goal 85)    70.62 mW                 not measured
============================================ ======================== ========================

Against release 3.1 the trees of ``osm_top`` have 51 more cells and those of
``osm_top_64`` 58 more. The trees' skew grew from 0.318 to 0.340 ns
(``osm_top``) and from 0.415 to 0.460 ns (``osm_top_64``) at ss, within the
0.6 ns target, and the derivative's insertion from 3.154 to 3.174 ns, under
its 3.2 ns target. Setup repair after the trees used more drive on the data
paths, so ``osm_top``'s cell area grew by 2.2% and its power by 1.6%.

Open items of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 3.1 stay open but for the clock-path transition,
which both configurations now meet. ``osm_top_64`` stays open on the rows of
``tb/pending`` and on the buffer manager covers of ``pacer_spread`` (a listed
miss of the own checks), as in release 3.0. Its smallest margins are now the
``core_clk`` insertion at ss (3.174 ns against the 3.2 ns target) and the
read setup of link table L0 at ss (+0.33 ns). The tree nets that the load
bound cannot split, the port's and the root pairs' nets and the pacer gates'
outputs, have no bound but the plan's reach, and the bound's calibration is
taken from the release 3.1 layouts alone.

Rebuilding release 3.2
~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 is commit ec40344, where the release run of ``osm_top``
(``signoff run signoff/osm_top.toml --release``) ended in SIGNOFF PASS with
nothing open (run record Release 3.2). It is rebuilt in a clean clone at
that commit by ``make signoff``, which builds each configuration from the
RTL to GDS, runs its whole sign-off, the own checks and the SRAM path
report, and gives its verdict. ``make handoff`` and ``make
CONFIG=osm_top_64 handoff`` build the hand-off views.

Release 3.1
-----------

Release 3.1 mends three defects of the shared RTL and lays out both
configurations again from synthesis. Neither configuration is signed off at
release 3.1: sign-off gave ``osm_top`` SIGNOFF PASS, but its own clock slew
check found 9 tree pins over the 0.22 ns clock-path limit at ss, and
``osm_top_64`` stays open on the rows of ``tb/pending`` as in release 3.0,
with 52 tree pins over that limit (run record Release 3.1). Release 3.2
meets the limit on both. The function is that of release 3.0
but for the three repairs.

What changed
~~~~~~~~~~~~

- The ingress no longer lets a first word take a credit that a framing drop
  gives back in the cycle of its flow's flush pulse or the cycle after it. A
  short cell right before a flush pulse could let the next cell of the flow
  through, the flush then took one credit too many off the claims, and once
  the cell left the pool the claims total wrapped and stopped every credit
  until a core reset.
- The AHB-Lite slave's core-ready synchronizer has no reset, so the first
  access after a fabric reset reads ``STATUS.core_ready`` as the core drives
  it, and a clear of ``core_reset_seen`` in that access is kept.
- The slave's request address, direction and data have no reset and load
  only outside a fabric reset, so a request that the reset abandons is copied
  by the register engine as written or not at all.
- The testbench's ``sweep_fabric`` run checks the first ``STATUS`` access
  after a fabric reset and a flush right after a framing drop, swept over
  every core cycle of the flush write. The own check ``make
  ahb-hold-checks`` compares each copy of a request with the request raised
  through fabric resets in every cycle of a ``CTRL`` write. Sign-off plants
  each defect back as a fault and sees its test fail.
- The testbench powers up with every reset falling once through the test
  bypass, so that flip-flops behind closed clock gates take their reset in
  simulation whatever the simulator's random start.
- The flow buffers input ports again after each timing repair, because setup
  repair had hung the test-mode reset mux on ``core_rst_n`` itself.
- ``osm_top_64`` no longer takes the clock rule repair, which its new layout
  does not need. The repair's stages stay in the tree and run at commit
  b417b35.

The two configurations
~~~~~~~~~~~~~~~~~~~~~~

Cells per unit are from each configuration's synthesis. The other figures are
of the layouts of commit 47b3d0e, from the partial sign-offs of those layouts
and the own checks (run record Release 3.1), which the whole sign-offs from
clean clones repeated with the same DEF and netlist. Timing is sign-off's
worst slack over every path, on its extraction, in ns.

============================================ ======================== ========================
Figure                                       ``osm_top``              ``osm_top_64``
============================================ ======================== ========================
Slot pacer, synthesized cells                11,432                   22,818
Ingress writer                               6,879                    12,534
Registers                                    4,435                    6,099
Rate controller                              3,281                    3,483
Async FIFO                                   2,040                    2,049
Assembler                                    1,846                    2,095
Buffer manager                               1,162                    1,218
Lane transmitter, AHB-Lite slave, pool, top  844                      821
Synthesized cells in all                     31,919                   51,117
Standard and spare cells, routed             37,095 and 468           59,323 and 598
Die area (goal), mm2                         6.382 (6.39)             7.021 (7.2)
Utilization                                  45.23%                   44.89%
Spare cell clusters                          36                       46
func setup, ss / tt / ff                     +0.204 / +0.249 / +0.245 +0.196 / +0.246 / +0.245
func hold, ss / tt / ff                      +0.264 / +0.230 / +0.113 +0.271 / +0.208 / +0.106
shift and capture setup, ss                  +1.974                   +2.566
shift and capture hold, ss / tt / ff         +0.499 / +0.230 / +0.113 +0.516 / +0.208 / +0.106
Worst SRAM read setup at ss                  +0.94                    +0.85
``core_clk`` skew, insertion at ss           0.318, 2.795             0.415, 3.154
``core_clk`` skew, insertion at ff           0.139, 1.045             0.153, 1.174
``lclk`` skew, insertion at ss               0.461, 2.199             0.148, 2.268
``lclk`` skew, insertion at ff               0.214, 0.855             0.089, 0.886
Tree cells                                   990                      1,594
Worst clock-path transition, ss / tt / ff    0.228 / 0.140 / 0.103    0.259 / 0.159 / 0.114
Lanes at ss                                  -0.178 to -0.095         -0.174 to -0.090
Lanes at ff                                  -0.086 to -0.064         -0.085 to -0.065
``tx_fclk`` spread, ss and ff                0.019, 0.006             0.098, 0.034
Power at tt in the workload run (goal 85)    69.47 mW                 not measured,
                                                                      estimate 84.45 mW
============================================ ======================== ========================

The transition figures are from the own clock slew check on sign-off's
extraction. At ss, 9 of 9,260 ``core_clk`` tree pins of ``osm_top`` exceed
0.22 ns, at most 0.2277 ns, where release 2.0 read 0.208 ns, and 52 of 14,183
of ``osm_top_64``'s, at most 0.259 ns. Both are listed misses of the own
checks.

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 3.0 stay open, with these changes:

- ``osm_top``'s clock-path transition at ss is a listed miss of the own
  checks: two ``core_clk`` nets of the new layout read up to 0.2277 ns, the
  channel spine's first segment east of the trunk with 5% more wire
  capacitance from its neighbours than in release 2.0, and one band branch
  whose net grew from 300 to 480 um. Two attempts failed.
- ``osm_top_64``'s listed transition miss grew to 52 pins at up to 0.259 ns,
  most of them in the trees of eight credit-state gates whose registers
  placement spread over up to 480 um.
- The first-cycle ``STATUS`` test covers a ready core only, the flush sweep
  meets the ingress defect in one trial, and the request hold check runs
  only in the own checks, on internal names.
- One branch of the slave (a core that stops being ready while the slave
  waits for an abandoned handshake to return to idle) is no longer reached by
  the bench. Coverage still passes.

Rebuilding release 3.1
~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is commit f30ef35, where the release run of ``osm_top``
(``signoff run signoff/osm_top.toml --release``) ended in SIGNOFF PASS with
nothing open. It is rebuilt in a clean clone at that commit by ``make signoff``,
which builds each configuration from the RTL to GDS, runs its whole
sign-off, the own checks and the SRAM path report, as for release 3.0.
``make handoff`` and ``make CONFIG=osm_top_64 handoff`` build the hand-off
views. Release 3.0 is rebuilt at commit bb5ac8c, where ``osm_top`` still
builds the release 2.0 layout.

Release 3.0
-----------

Release 3.0 adds ``osm_top_64``, a 64-flow derivative of the block in its own
outline, as a second configuration beside ``osm_top``. It has the same RTL
files, top module, testbench, clocks, modes, constraints, macros and pin
order, and every limit of ``osm_top`` but the cell ceiling and the die area
(design review, section Review of the release 3.0 plan). ``osm_top`` stays as
released: a rebuild with the release 3.0 scripts gave its release 2.0 DEF and
final netlist with the same MD5 sums (run record Release 3.0 layout of
osm_top_64), and ``make signoff`` of ``osm_top`` in a clean clone ended in
SIGNOFF PASS with the same sums, so its release 2.0 sign-off stands.
``osm_top_64`` is not signed off. Its ``make signoff`` in a clean clone, on
the release 3.0 layout with the clock rule repair, passed 24 checks, timing
in every mode and corner, DRC and LVS among them, and ended in SIGNOFF OPEN:
every open item is a row of ``tb/pending``, and all of them come from four
runs that miss on the locked testbench at 64 flows, with gate-level
simulation, coverage, mutants, power, IR drop and the payload and power goals
open with them (run record Release 3.0 from clean clones). The release run of
``osm_top_64``, in which nothing may be open, cannot pass while the rows
stand.

Reasons
~~~~~~~

The product was planned at 64 flows, and release 2.0 was signed off at 32,
the flow count that came nearest the planned 37,000 cells. A chip for a
network with more and smaller clients needs 64 flows on the same line, with
the average rate per flow halved. The trial at 64 flows placed and routed the
unchanged RTL with timing to spare at ss, so the RTL needed no change (run
record Trial at 64 flows).

What changed
~~~~~~~~~~~~

- The configuration is chosen by a define. The package takes ``NUM_FLOWS``
  from ``OSM_NUM_FLOWS``, which ``designs/osm_top_64.json`` sets to 64, and
  is 32 otherwise, so the RTL is never copied. ``cli_flow`` and
  ``cli_credit_flow`` grow to 6 bits, which gives 200 signal pins in the same
  frozen order (interface, section Ports). Synthesis, the equivalence
  reference, the own RTL checks and the netlist benches take the define from
  the configuration.
- Each configuration has its own build folder and settings.
  ``make CONFIG=osm_top_64`` builds the derivative in ``build/osm_top_64``
  from ``flow/config/osm_top_64.tcl`` (core sites and rows, logic band depth,
  pin group starts, placement density, routing cuts and clock plan settings)
  and ``flow/config/osm_top_64.mk`` (build folder, define and listed bench
  checks). ``signoff/osm_top_64.toml`` is its sign-off configuration, with
  the locked limits of ``signoff/osm_top_64.limits.toml``.
- The floorplan, pin, power grid, clock plan and spare scripts find the core,
  the macros and the pins by query and read the configuration's settings.
  The clock plan derives its trunk column, band top, trunk foot, channel and
  north pairs and corridor floor from the placed macros (specification,
  section Clock trees).
- The clock plan bounds each net by length, with limits that ``osm_top``'s
  tree already keeps, so that ``osm_top`` builds the same tree. The
  derivative has its own plan settings for its wider and denser band: spines
  within 700 um of the band's middle, centre pairs at 0.9 and 0.6 of the way
  out with root nets up to 950 um, taps of 3 and branches of 4, spine
  segments of 600 um and small gates in groups of 24.
- Placement density and global routing cuts are settings of each
  configuration. The derivative routes met1 and met2 with cuts of 0.15 in
  place of 0.2, because its denser ingress left single edges one track over
  capacity at 0.2.
- The own checks run for each configuration with its define and write their
  figures in its own folder. A bench run that ``tb/pending`` lists passes an
  own check's bench verdict only when every failing check of the run is one
  that the configuration lists, and an own check that fails on an item with a
  row in ``tests/pending_own.txt`` is a listed miss. A row under which nothing
  fails fails the own checks.
- Sign-off takes one list of open items, so ``signoff/pending`` is replaced by
  ``tb/pending``, which holds the derivative's four listed bench runs.
- CI runs in two groups side by side. ``osm_top``'s group is that of release
  2.0. The derivative's group has seven steps: the design check, a plain run
  of the testbench without coverage and mutants, synthesis, the flow through
  detailed placement, early sign-off, the floorplan and scan check and the
  equivalence proof. ``osm_top``'s coverage and mutants in CI judge the shared
  RTL and testbench, and the derivative's run in its ``make signoff``.
- The floorplan check holds each layout to its own configuration's outline,
  and fails each layout against the other's settings.
- The hand-off views are built per configuration, in its own build folder
  (``make CONFIG=osm_top_64 handoff``). Only ``osm_top``'s hand-off writes
  ``doc/lane_table.rst``.
- A configuration may set ``RULE_REPAIR``, and its flow then repairs the
  clock rule before fill: the own clock rule check lists the signal nets
  inside a rule's spacing on the routed layout, and the metal-only ECO stages
  route them again with their neighbours within 1 um, every other net held
  (specification, section Clock routing rule). ``osm_top_64`` sets it; its
  router had drawn one met3 wire 0.520 um from a trunk where the rule asks
  0.600 um. The supply connection rules moved to ``flow/supply_rules.tcl``,
  which the floorplan and the repaired database both read.

The two configurations
~~~~~~~~~~~~~~~~~~~~~~

Cells per unit are from each configuration's synthesis. The other figures of
``osm_top`` are those of release 2.0. Those of ``osm_top_64`` are of the
layout of commit b417b35, with the clock rule repair: its ``make signoff`` in
a clean clone, with the whole sign-off and the own checks, and the flow's
final reports (run record Release 3.0 from clean clones). Timing is sign-off's worst slack over every path, on its
extraction, in ns.

============================================ ======================== ========================
Figure                                       ``osm_top``              ``osm_top_64``
============================================ ======================== ========================
Slot pacer, synthesized cells                11,650                   22,679
Ingress writer                               6,909                    12,427
Registers                                    4,480                    6,155
Rate controller                              3,281                    3,425
Async FIFO                                   2,045                    2,038
Assembler                                    1,853                    2,075
Buffer manager                               1,189                    1,200
Lane transmitter, AHB-Lite slave, pool, top  897                      841
Synthesized cells in all                     32,304                   50,840
Standard and spare cells, routed             38,297 and 429           59,896 and 637
Core, um                                     3,551.20 x 1,776.16      3,726.00 x 1,863.20
Die area (goal), mm2                         6.382 (6.39)             7.021 (7.2)
Utilization                                  45.36%                   44.96%
func setup, ss / tt / ff                     +0.199 / +0.246 / +0.246 +0.203 / +0.249 / +0.247
func hold, ss / tt / ff                      +0.258 / +0.170 / +0.098 +0.246 / +0.215 / +0.109
shift and capture setup, ss                  +2.283                   +2.400
shift hold, ss / tt / ff                     +0.534 / +0.231 / +0.120 +0.492 / +0.215 / +0.109
capture hold, ss / tt / ff                   +0.373 / +0.231 / +0.120 +0.492 / +0.215 / +0.109
Worst SRAM read setup at ss                  +1.11                    +0.484
``core_clk`` skew, insertion at ss           0.449, 2.897             0.369, 3.019
``core_clk`` skew, insertion at ff           0.177, 1.086             0.155, 1.127
``lclk`` skew, insertion at ss               0.355, 2.193             0.186, 2.254
``lclk`` skew, insertion at ff               0.146, 0.849             0.102, 0.879
Tree cells                                   968                      1,518
Clock nets above the leaves under their rule 474 of 474               740 of 740
Worst clock-path transition, ss / tt / ff    0.208 / 0.128 / 0.095    0.228 / 0.136 / 0.102
Lanes at ss                                  -0.186 to -0.091         -0.196 to -0.099
Lanes at ff                                  -0.083 to -0.068         -0.086 to -0.069
``tx_fclk`` spread, ss and ff                0.051, 0.019             0.041, 0.014
Power at tt in the workload run (goal 85)    69.97 mW                 not measured,
                                                                      estimate 84.45 mW
============================================ ======================== ========================

``osm_top``'s transition figures are from the own clock slew check of release
2.0, and ``osm_top_64``'s from the same check on sign-off's extraction of its
layout, where 11 of 14,051 ``core_clk`` tree pins exceed 0.22 ns at ss.
Sign-off measures power from the workload run on the final netlist, which
at 64 flows misses on the locked 32-flow pacer vectors, so the derivative has
only the specification's estimate per class (specification, section Power).
Its trees have 1.57 times the cells of ``osm_top``'s (1,518 against 968) for
1.51 times the sinks, which the estimate scaled by.

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``osm_top``'s open items of release 2.0 stay open, and ``osm_top_64`` shares
them. The derivative adds these:

- Four runs of the locked testbench fail at 64 flows and are listed in
  ``tb/pending``. ``workload`` and ``pacer_spread`` compare the pacer with
  vectors made for 32 flows, ``credits`` and ``line_stall`` time their trials
  around a ``CTRL`` write that takes 32 core cycles longer at 64 flows, and
  ``pacer_spread`` runs flow 0 at a count of 1 and cuts a period that the
  rate pass over 64 flows outlasts. The design does what the specification
  says in each, and the other checks of these runs pass. Gate-level
  simulation misses the same runs on both netlists, and coverage, mutants,
  power, IR drop and the payload goal, which need the workload run to pass,
  have no figure at 64 flows. ``tb/pending`` lists each of these.
- ``pacer_spread`` reaches none of the buffer manager checker's three
  same-flow bypass covers at 64 flows. It is a listed miss of the own
  checks.
- On sign-off's extraction 11 ``core_clk`` tree pins exceed the 0.22 ns
  clock-path limit at ss by at most 0.008 ns. tt and ff pass. It is a listed
  miss of the own checks.
- The release run of ``osm_top_64``, in which nothing may be open, cannot
  pass while the rows of ``tb/pending`` stand. At commit b417b35 it ended in
  SIGNOFF FAIL on those items alone (run record Release 3.0 from clean
  clones).

Rebuilding releases 3.0, 2.0, 1.3, 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is rebuilt in a clean clone at its commit. ``make signoff``
builds each configuration in turn from the RTL to GDS in its own build
folder, runs its whole sign-off, the own checks and the SRAM path report,
and fails if any fails. ``make signoff SIGNOFF_CONFIGS=osm_top`` and ``make
signoff SIGNOFF_CONFIGS=osm_top_64`` do the same for one configuration. The
derivative's sign-off reads ``tb/pending``, and its own checks judge their
failures against ``tests/pending_own.txt``. ``signoff run
signoff/osm_top.toml --release -j 8 --out build/signoff/release`` then checks
``osm_top``'s release bars, and ``make handoff`` and ``make CONFIG=osm_top_64
handoff`` build the hand-off views. Release 2.0 is commit
cf44e41 and is rebuilt there by ``make signoff`` and its release run, as
described under Release 2.0 below. Releases 1.3, 1.2, 1.1 and 1.0 are
rebuilt from their own commits as described under each release.

Release 2.0
-----------

Release 2.0 is a full-layer revision of release 1.3, with the function of
release 1.3 and every target of release 1.3, power included. It fixes four
weaknesses of the 1.2 base layers that no metal-only change could reach
(design review, section Review of the release 2.0 plan). Release 2.0 is
commit cf44e41 and is signed off: ``make signoff`` from a clean clone at
commit 2b9ec04 ended in SIGNOFF PASS with every own check passing, and the
release run ``signoff run signoff/osm_top.toml --release`` at cf44e41 in
SIGNOFF PASS, with nothing open (run record Release 2.0 sign-off).

Reasons
~~~~~~~

- The ``core_clk`` tree was the tree builder's own result: mostly general
  buffers (``buf_6``, ``buf_12``) and inverters in its own clustering, with
  no stated structure, sizes or reserve, and a chain of buffers of one
  polarity that shortened the SRAM pins' high phase by up to 0.29 ns at ss.
- Clock nets had no routing rule of their own, but for the tree builder's
  rule on 44 of the 331 nets above the leaves, and no constraint limited the
  transition on clock paths (up to 0.375 ns at ss).
- No mode timed the capture cycle of scan test, and the 18 SRAM port gates
  passed the clock while shifting, so the macros took random accesses at
  20 MHz.
- The 70 spare flops were ``dfrtp`` with every input tied low, off the trees
  and the chains, so a change that took one had to route a clock to it and
  left it untested.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- Release 1.3's two patches are in ``rtl/`` and ``tb/``, and the bench as
  patched is locked again. ``eco/`` holds no patch, the 1.3 ECO
  configuration is gone, and the general stages of the metal-only ECO
  method stay as ``make eco`` (integration notes, Metal-only changes).
- The RTL changes only in the SRAM wrappers: while ``scan_en`` is 1 both
  chip selects are inactive and both port gates closed; in capture each gate
  follows its select. The flow's scan swap keeps the SRAM gates' own test
  enables tied low.
- The clock trees are built from a plan (specification, section Clock
  trees) of clock cells only: clock inverter pairs at the root, in the
  trunk up the gap between pool bank 1 and the link tables and in the
  spines, clock buffers for taps, branches and leaves, and clock delay cells
  that land every branch, leaf and SRAM gate on its arrival.
- Clock nets above the leaves route under non-default rules on met3 and
  met4 (double width and spacing on trunks and spines, double spacing on
  the others), which ``make clock-rule`` checks on every final DEF, an ECO's
  included.
- Each mode's constraints limit the clock-path transition to 0.22 ns, and
  paths between opposite clock edges carry the 45% to 55% duty cycle that
  the block now requires at its ``core_clk`` and ``lclk`` pins.
- A third mode, ``capture`` (``constraints/osm_top.capture.sdc``), times
  the capture cycle with ``test_mode`` 1 and ``scan_en`` 0, and the hand-off
  views include its stand-alone constraints.
- The 66 spare flops are ``sdfrtp_2`` scan flops with D tied low, clocked as
  sinks of their domain's tree, reset by its synchronized reset and stitched
  into its chain.
- New own checks: ``make clock-rule``, ``make clock-slew`` and ``make
  duty-cycle``, and the clock-tree check lists every tree cell by kind and
  fails on any that is not a clock cell. The scan shift simulation counts
  SRAM clock edges and selects while shifting.

Before and after
~~~~~~~~~~~~~~~~

========================================= ========================= =========================
Figure                                    Release 1.3               Release 2.0
========================================= ========================= =========================
Tree cells, of which not clock cells      950, 684                  968, 0
core_clk skew, insertion at ss            0.393, 2.829 ns           0.449, 2.897 ns
lclk skew, insertion at ss                0.080, 1.144 ns           0.355, 2.193 ns
Worst clock transition, ss / tt / ff      0.375 / 0.228 / 0.167 ns  0.208 / 0.128 / 0.095 ns
Distortion at SRAM pins, ss               -0.273 to -0.293 ns       -0.029 to -0.146 ns
Distortion at tx_fclk, ss                 +0.158 to +0.200 ns       -0.092 to -0.101 ns
Nets above the leaves under a rule        44 of 331                 474 of 474
Modes timed                               func, shift               func, shift, capture
SRAM clock edges while shifting           every cycle               none
Spare flops                               70 ``dfrtp``, off trees   66 ``sdfrtp``, in chains
func setup / hold, worst corner           +0.195 / +0.121 ns        +0.199 / +0.098 ns
capture setup / hold, worst corner        not timed                 +2.283 / +0.120 ns
Lanes at ss                               -0.173 to -0.085 ns       -0.186 to -0.091 ns
Worst SRAM read at ss                     +1.59 ns                  +1.11 ns, with 0.6 ns of
                                                                    duty-cycle allowance
Utilization                               45.08%                    45.36%
Power at tt (goal 85 mW)                  67.32 mW                  69.97 mW
Clock trees' share of it                  11.23 mW                  13.08 mW
Coverage, lines / branches                98.09 / 97.12%            98.09 / 97.12%
Mutants, all / control                    28 of 30 / 15 of 20       28 of 30 / 15 of 20
========================================= ========================= =========================

Release 1.3's figures are from its sign-off and its own checks, with its tree
cells and clock power counted by the same scripts (run record Release 2.0
layout). The planned trees cost 1.85 mW more than the builder's, from their
inverter pairs, delay cells and wider wires, and the spare flops now on the
trees 0.25 mW.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's open items stay open, but for the three that this release
closes: the tree builder's general buffers, the spare flops outside scan and
the ECO wires' spacing to the clock nets. The clock-path limit is met with
0.012 ns to spare at ss. The clock rule check does not read standard-cell pins
and obstructions. No register works on a falling edge, so that group of the
duty-cycle check is empty. No test patterns come with the capture mode, and
the hand-off's capture constraints list each domain's registers by name. The
placement gave 33 spare clusters where 1.3 had 35.

Rebuilding releases 2.0, 1.3, 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is rebuilt in a clean clone at its commit by ``make signoff``,
which builds the layout from the RTL to GDS, runs its whole sign-off, the own
checks and the SRAM path report, and fails if any fails. ``signoff run
signoff/osm_top.toml --release -j 8 --out build/signoff/release`` then checks
the release bars, and ``make handoff`` builds the hand-off views. Releases
1.3, 1.2, 1.1 and 1.0 are rebuilt from their own commits as described under
each release below.

Release 1.3
-----------

Release 1.3 changes one function of release 1.2 by a metal-only ECO on the
1.2 layout, built from the spare cells of release 1.1, as a block whose base
layers are on masks is changed. ``error_toggle`` of the lane transmitter now
changes at most once in any two ``lclk`` cycles (specification, sections
Errors and Counters; design review, section Review of the release 1.3 plan).
The frozen RTL, testbench and scripts of release 1.2 are unchanged: ``make``
rebuilds the 1.2 database from them, applies the RTL and bench change of
``eco/`` to a copy, and runs the ECO as a stage on the routed database. The
ECO has its own sign-off configuration, ``signoff/osm_top_eco.toml``
(``osm_top-eco``), with the same locked limits. Release 1.3 is commit
bf8332f and is signed off: ``make signoff`` from a clean clone ended in
SIGNOFF PASS for both configurations, and the release run ``signoff run
signoff/osm_top_eco.toml --release`` at that commit in SIGNOFF PASS, with
nothing open (run record Release 1.3 sign-off).

Reason
~~~~~~

``LINE_ERRORS`` counts the changes of ``error_toggle`` after a two-flop
synchronizer, so each level must last two ``core_clk`` cycles. In release
1.2 the toggle flipped once for each event, one a cycle, so a strobe held
high for three cycles gave a level of 12.8 ns, which the core sees only
because ``lclk`` is slower than ``core_clk``. With ``core_clk`` at 20 ns the
1.2 RTL counted 57 of 75 early strobes (run record Line error toggle).

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- ``eco/lane_tx_error_toggle.patch`` gives the two flops of ``error_backlog``
  a new meaning: bit 0 holds the toggle for the cycle after a change, and bit
  1 keeps one event that waits. No flip-flop is added, and full scan stays
  full. Each level lasts at least 25.6 ns, which covers any ``core_clk``
  period up to about 24 ns for an isolated event. A burst of up to three
  events in consecutive cycles is counted in full; a longer one of n events
  loses (n - 3) / 2, rounded up.
- ``eco/line_errors_bench.patch`` adds to the bench copy's ``sweep_core`` run
  50 slots at a 20 ns ``core_clk`` with strobes held two and three cycles
  wide, at 20 core phases, and compares ``LINE_ERRORS`` with what it drove.
  A rule check bound to the lane transmitter (``make eco-toggle-checks``) and
  to the two toggle flops of the ECO netlist (``make eco-toggle-netlist``)
  holds every level to two cycles. Each fails on the 1.2 design, and the ECO
  configuration's fault restores the 1.2 transmitter and fails the bench.
- ``make eco`` finds the three registers and the two event nets of the old
  logic by query, takes nine spares, rewires them in place, routes only the
  20 touched nets on met1 to met3 while every other wire is held, and writes
  the DEF, GDS, netlist, extracted timing and a picture
  (``doc/images/osm_top_eco.png``). No cell is added, removed, moved or
  resized, fill and decap included. The ECO netlist is proved equal to the
  patched RTL.
- ``make signoff`` signs off the rebuilt 1.2 layout with
  ``signoff/osm_top.toml`` and the own checks, then the ECO layout with
  ``signoff/osm_top_eco.toml`` and the own checks on its database. CI's bench
  step runs the ECO configuration on the patched copy.

Cells and nets
~~~~~~~~~~~~~~

============================= ======= ====================================
Spare                         Kind    Function
============================= ======= ====================================
``spare_fifo_core_0_buf_0``   buf_4   underrun, buffered for the long wire
``spare_lane_line_0_nor2_0``  nor2_2  no event and nothing waiting
``spare_lane_line_0_nand2_0`` nand2_2 some event or one waiting
``spare_lane_line_0_a21oi_0`` a21oi_2 change now (next hold bit)
``spare_lane_line_0_nand2_1`` nand2_2 not both of waiting and underrun
``spare_fifo_line_0_a21oi_0`` a21oi_2 two or more of the three
``spare_lane_line_0_mux2_0``  mux2_2  next waiting bit
``spare_lane_line_0_inv_0``   inv_2   toggle inverted
``spare_fifo_line_0_mux2_0``  mux2_2  next toggle
============================= ======= ====================================

The 20 nets are the toggle and the two backlog bits, the two event nets, the
nine new nets of the spares' outputs, the three old next-state nets, which
lost their flops and keep their drivers, and the three tie nets that lost
the spares' inputs. The old logic's ten cells stay in place with their
inputs on their driven nets. The 17 nets with more than one pin took 2,496 um
of wire on met1 to met3 (none on met4) and 258 vias.

Timing of the touched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ns into the three registers, functional mode, extracted
wires (run record Release 1.3 ECO gives the paths out of them too):

====== ================= ========= ======== ========= ========
Corner Register          Setup 1.2 Hold 1.2 Setup 1.3 Hold 1.3
====== ================= ========= ======== ========= ========
ss     ``error_toggle``  5.004     1.217    3.808     2.093
ss     ``error_backlog`` 5.628     1.187    4.267     1.868
tt     ``error_toggle``  8.695     0.585    8.098     1.034
tt     ``error_backlog`` 9.003     0.556    8.319     0.919
ff     ``error_toggle``  10.154    0.342    9.700     0.617
ff     ``error_backlog`` 10.330    0.326    9.929     0.551
====== ================= ========= ======== ========= ========

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From the sign-off of the ECO layout in the configuration ``osm_top-eco`` and
the own checks on the same database, at commit 4172722 (run record Release
1.3 ECO).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Required
     - Measured
   * - Metal-only change
     - no cell added, removed, moved or resized; other wiring kept
     - 0 of each; 20 nets rerouted, all of them the ECO's (frozen check,
       17 of 17 items)
   * - Lane event toggles
     - each level at least two ``lclk`` cycles
     - no short level on the patched RTL or the ECO netlist; 75 of 75 early
       strobes counted at a 20 ns ``core_clk``
   * - Power in the workload run, tt
     - at most 85 mW (project goal)
     - 67.33 mW
   * - Setup and hold, both modes, ss, tt and ff
     - at least 0
     - func +0.195 ns setup (ss), +0.121 ns hold (ff), shift +2.181 ns
       setup (ss), +0.132 ns hold (ff), TNS 0
   * - ``core_clk`` tree at ss, SRAM pins among the sinks
     - skew 0.6 ns, insertion 3.5 ns
     - 0.393 ns, 2.829 ns
   * - ``lclk`` tree at ss
     - skew 0.5 ns, insertion 3.0 ns
     - 0.080 ns, 1.144 ns
   * - Lane data and control against ``tx_fclk``
     - within +-0.6 ns at ss and ff
     - -0.173 to -0.085 ns (ss), -0.079 to -0.065 ns (ff)
   * - Outline and utilization
     - 2:1, 45%
     - 45.08%
   * - Static IR drop
     - 3% per rail
     - 0.039% on ``VDD`` and 0.028% on ``VSS`` (estimate)
   * - Coverage (patched RTL)
     - 90% of lines and branches
     - lines 98.09%, branches 97.12%
   * - Mutants (patched RTL)
     - 85% overall, 70% in control logic
     - 28 of 30 (93.3%) overall, 15 of 20 (75%) in control logic
   * - Scan shift and reset of the ECO netlist
     - every chain shifts; no control output unknown after reset
     - all eight chains; reset check passes

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.2 stay open. An early strobe that meets an
underrun is reached only in the transmitter's own bench, because the whole
design's bench cannot tell an underrun at the ports. The workload has no
error event, so the rule check sees only ``idle_toggle`` there. Sign-off's
draw put no mutant into the new logic; hold-bit and pending-bit mutants,
tried by hand, fail the bench. The netlist runs have no delays, so a level
shortened by a glitch would not be seen. The bench's twelve runs take about
54 s in Verilator, over the 40 s that sign-off asks for.

Rebuilding releases 1.3, 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is rebuilt from its own commit, bf8332f, because later commits
hold its change in ``rtl/`` and ``tb/`` and no longer run the ECO. Clone the
repository into a new folder, so that ``build/`` starts empty, and run in the
clone::

    git checkout bf8332f
    make signoff

At that commit ``make signoff`` rebuilds the release 1.2 layout from the
frozen RTL and scripts and signs it off with ``signoff/osm_top.toml`` and the
own checks. It then applies the two patches of ``eco/`` to a copy of the
sources in ``build/eco/src``, runs the ECO on the routed 1.2 database, and
signs off the ECO layout in ``build/eco/flow`` with
``signoff/osm_top_eco.toml`` and the own checks on that database. Every step
runs, and the target fails if any fails. The recorded run from a clean
clone was made at commit 532c50b. It took 6,314 s, rebuilt the 1.2 DEF and
netlist of the release 1.2 record and ended in SIGNOFF PASS for both
configurations. Commit bf8332f adds only the ECO's SPEF stage, the
``eco-handoff`` target and documents, so in the same clone at bf8332f every
other stage found its inputs unchanged (run record Release 1.3 sign-off).
After ``make signoff``, ``signoff run signoff/osm_top_eco.toml --release``
checks the release bars on the ECO layout, and ``make eco-handoff`` builds
the hand-off views of the ECO database in ``build/eco/handoff``.

Release 1.3's ``make signoff`` signs off the rebuilt 1.2 database with
``signoff/osm_top.toml`` before the ECO runs on it. To rebuild release 1.2
alone, check out commit 7c7fc94 and run ``make signoff`` in a clean clone.
Releases 1.1 (commit f785b6d) and 1.0 (commit e4e8755) are rebuilt in the
same way. Each commit's sign-off compares its figures with its own
``runs/signoff.csv``.

Sign-off's lock check compares the clone's limits and testbench with the
locked copies that it is given. For each of these rebuilds those copies must
be the ones locked at that release, because later commits lock a testbench
with the release 1.3 change and limits with a capture mode, and against them
the lock check of an older commit fails.

Release 1.2
-----------

Release 1.2 recovers power after release 1.1 by clock gating, with the
testbench of release 1.1 locked and every target of release 1.1 kept
(specification, section Power; design review, section Review of the release
1.2 plan). Release 1.2 is commit 7c7fc94 and is signed off: at that commit
the whole sign-off of ``make signoff`` from a clean clone and the release run
``signoff run --release`` both ended in SIGNOFF PASS, with nothing open (run
record Release 1.2 sign-off). Its figures come from the
layout that the flow builds at commit fd02790, whose RTL is that of commit
da95dca (run record Release 1.2 layout).

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- Each of the 18 SRAM ports is clocked through its own clock gate
  (``osm_clock_gate``, the kit's ``sdlclkp``), enabled by the port's select,
  with ``scan_en`` as the test enable. Each gate stands beside the macro pin
  that it drives and is a leaf of the ``core_clk`` tree.
- Four idle register groups have a clock gate each on their existing enable:
  the pacer's accumulators, its current and next counts, its staged counts,
  and each flow's credit state (32 gates). The event counters stay free.
- The RTL changed only for these gates, each for a line of the power report
  of release 1.1 (run records Power report of release 1.1 and Release 1.2
  layout), and is frozen again at commit da95dca.
- ``make gating-checks`` compares every gate's pulses with the port selects
  and reference enables in every cycle of the workload, and in a gating bench
  in both modes. It runs in CI, with a held-open write gate as its bad input,
  and catches the two gating mutants that survived sign-off's draw.
- The flow places each SRAM gate by its pin's name and keeps it out of the
  pool read region; the tree builder takes it as a leaf. ``core_clk``
  insertion fell from 3.377 to 2.829 ns at ss.
- The project's sign-off configuration has the goal ``power_mw`` at most
  85 mW. ``runs/signoff.csv`` was recorded again from the 1.2 layout.
- The integration notes' SRAM access budget is written from the new layout by
  ``scripts/sram_budget_tables.py``; the lane and spare tables are generated
  again.

Power, before and after
~~~~~~~~~~~~~~~~~~~~~~~

At tt in the workload run, from sign-off's power group:

======================================== ========= =========
Class                                    1.1, mW   1.2, mW
======================================== ========= =========
SRAM clock pins (Liberty)                38.50     6.29
SRAMs' own power from the limits         27.00     27.00
Flip-flops                               26.52     17.21
Clock trees and gates                    16.14     11.60
Other logic                              4.92      5.08
Leakage                                  0.14      0.14
Total                                    113.22    67.32
======================================== ========= =========

The estimate made before the change was 70.1 mW. The SRAM gating saved
32.21 mW as estimated; the register groups saved 9.34 mW against 10.94 mW
estimated, and the trees 4.54 mW that the estimate left out.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off of the layout of commit fd02790 and the own checks
of the same layout (run record Release 1.2 layout).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Required
     - Measured
   * - Power in the workload run, tt
     - at most 85 mW (project goal)
     - 67.32 mW
   * - Setup and hold, both modes, ss, tt and ff
     - at least 0
     - func +0.195 ns setup (ss), +0.121 ns hold (ff), shift +2.181 ns
       setup (ss), +0.132 ns hold (ff), TNS 0
   * - ``core_clk`` tree at ss, SRAM pins among the sinks
     - skew 0.6 ns, insertion 3.5 ns
     - 0.393 ns, 2.829 ns
   * - ``lclk`` tree at ss
     - skew 0.5 ns, insertion 3.0 ns
     - 0.080 ns, 1.144 ns
   * - ``tx_fclk[3:0]`` against one another
     - within 1.5 ns
     - 0.025 ns (ss), 0.014 ns (ff)
   * - Lane data and control against ``tx_fclk``
     - within +-0.6 ns at ss and ff
     - -0.173 to -0.085 ns (ss), -0.079 to -0.065 ns (ff)
   * - Worst SRAM read setup (pool bank 0 into ``u_pool.rd_data``)
     - at least 0
     - +1.59 ns (ss), +3.65 ns (ff), estimate
   * - Payload in the workload run
     - at least 99.5%
     - 100.0%
   * - Outline and utilization
     - 2:1, 45%, die area at most 6,390,000 um2
     - 3,571 x 1,787 um die (6,382,306 um2), 45.08%
   * - Size
     - about 37,000 cells
     - 36,917 standard cells in the routed design, 455 spares among them;
       31,621 cells synthesized
   * - Static IR drop, 3 mW per SRAM
     - 3% per rail
     - 0.039% on ``VDD`` and 0.028% on ``VSS`` (estimate)
   * - Decap and spares
     - as in 1.1
     - 2.11 nF in 44,770 decap cells on 29.8% of the band's free sites;
       35 clusters, 455 spare cells
   * - Coverage
     - 90% of lines and branches
     - lines 97.99%, branches 96.98%
   * - Mutants
     - 85% overall, 70% in control logic
     - 28 of 30 (93.3%) overall, 15 of 20 (75%) in control logic

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.1 below stay open, except the ``core_clk``
insertion delay, which now keeps 0.67 ns of its target at ss. Two of the
mutants that survive sign-off's draw lie in the gating logic (a flow's gate
enable held high, a flow's gate clock inverted); the locked bench cannot see
them, and the gating check, which runs outside sign-off, catches both. The
power goal rests on the bench's workload; full line load would add about
2.2 mW. The tree builder chose general buffers (``buf_6``, ``buf_12``) for
most of the ``core_clk`` tree, where release 1.1 had clock buffers; sign-off's
clock checks pass with them.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Check out commit f785b6d and run ``make signoff`` in a clean clone. That
commit's flow rebuilds the 1.1 layout, with the same DEF and synthesized
netlist as the one signed off, and runs its sign-off and own checks (run
record Release 1.1 sign-off). The sign-off of that commit compares its figures
with its own ``runs/signoff.csv``.

Release 1.1
-----------

Release 1.1 adds to release 1.0 what a production block carries at hand-off.
The RTL did not change. The layout adds decap cells and spare cells
for metal-only changes, and both modes' constraints time the SRAMs with
derates taken from the kit's standard cells (design review, section Hand-off
review of release 1.0). Release 1.1 is commit f785b6d and is signed off: at
that commit the whole sign-off of ``make signoff`` from a clean clone and the
release run ``signoff run --release`` both ended in SIGNOFF PASS, with
nothing open (run record Release 1.1 sign-off). The clean clone rebuilt the
same DEF and netlist as the working build at commit f6f72fe, from which the
figures below come (run record Release 1.1 layout).

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The SRAMs' delays are derated by 2.49 late and 0.51 early and their setup
  checks by 2.49, in both modes and at every corner, in place of 10%. The
  factors are the extreme delay ratios of the kit's standard cells between ss
  or ff and tt (specification, SRAM timing at the sign-off corners), checked
  in CI by ``make sram-derates``. The hold checks keep the view's values.
- The integration notes give the access-time budget of every SRAM port at ss
  and ff (``make sram-paths``).
- 44,779 decap cells (2.11 nF, 584,167 um2) fill 29.8% of the free sites of
  the logic band, in alternate rows, before detailed routing.
- 34 clusters of spare cells (442 cells: inverters, NAND2, NOR2, AOI21,
  OAI21, MUX2, buffers and reset flip-flops, with their tie cells) stand
  beside every unit and in each clock domain's area. ``doc/spare_table.rst``
  lists them, and the integration notes tell you how to use them.
- Global placement holds the strip under the first macro row to 40% density,
  which removed a one-track overflow at global route.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Required
     - Measured
   * - Setup and hold, both modes, ss, tt and ff
     - at least 0
     - func +0.184 ns setup (ss), +0.116 ns hold (ff), shift +2.039 ns
       setup (ss), +0.118 ns hold (ff), TNS 0
   * - ``core_clk`` tree at ss
     - skew 0.6 ns, insertion 3.5 ns
     - 0.404 ns, 3.377 ns
   * - ``lclk`` tree at ss
     - skew 0.5 ns, insertion 3.0 ns
     - 0.100 ns, 1.362 ns
   * - ``tx_fclk[3:0]`` against one another
     - within 1.5 ns
     - 0.020 ns (ss), 0.008 ns (ff)
   * - Lane data and control against ``tx_fclk``
     - within +-0.6 ns at ss and ff
     - -0.170 to -0.075 ns (ss), -0.077 to -0.064 ns (ff)
   * - Worst SRAM read setup (pool bank 0 into ``u_pool.rd_data``)
     - at least 0
     - +1.58 ns (ss), +3.67 ns (ff), estimate
   * - Payload in the workload run
     - at least 99.5%
     - 100.0%
   * - Outline and utilization
     - 2:1, 45%, die area at most 6,390,000 um2
     - 3,571 x 1,787 um die (6,382,306 um2), 45.06%
   * - Size
     - about 37,000 cells
     - 37,170 standard cells in the routed design, spares included,
       31,709 cells synthesized (31,691 without buffers and ties)
   * - Static IR drop, 3 mW per SRAM
     - 3% per rail
     - 0.061% on ``VDD`` and 0.060% on ``VSS`` (1.09 mV, estimate)
   * - Coverage
     - 90% of lines and branches
     - lines 97.98%, branches 97.12%
   * - Mutants
     - 85% overall, 70% in control logic
     - 29 of 30 (96.7%) overall, 15 of 20 (75%) in control logic

The power estimate is 113.2 mW at tt in the workload run, 0.14 mW more than
release 1.0, of which 65.6 mW is in the nine SRAMs. The decap and spare cells
add 0.15 uW of leakage in the kit's Liberty.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.0 below stay open, except that the SRAM paths
now rest on derates from the kit's data rather than on a 10% derate. The
SRAM timing is still an estimate from the typical view. The spare
flip-flops are outside the scan chains, so scan does not test one that a
change puts to use. The ``core_clk`` insertion delay rose by 0.39 ns to
3.377 ns at ss with the new tree, 0.12 ns inside its target.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Check out commit e4e8755 and run ``make signoff`` in a clean clone. That
commit's flow rebuilds the 1.0 layout, with the same DEF and synthesized
netlist as the one signed off, and runs its sign-off and own checks (run
record Release 1.0 sign-off).

Release 1.0
-----------

Release 1.0 is commit e4e8755, the OSU mapper ``osm_top`` at ``NUM_FLOWS`` =
32, one flat sky130 block with nine SRAM macros that runs at 83.3 MHz at ss
1.60 V 100 C. It holds the RTL that closes review findings C-1 to C-3 (design
review, section Closure review) and the layout that the flow builds from it.
The release is signed off: at commit e4e8755 the whole sign-off of
``make signoff`` from a clean clone and the release run
``signoff run --release`` both ended in SIGNOFF PASS, with nothing open (run
record Release 1.0 sign-off).

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

============= ===============================================================
Part          Contents
============= ===============================================================
RTL           25 SystemVerilog modules in ``rtl/``, one to a file, with the
              SRAMs, clock gates and synchronizers behind wrappers
Testbench     The self-checking top-level testbench in ``tb/`` with 12 runs,
              the workload run among them, the reference model and the
              Murphi models of the credit protocol and the buffer manager
Checker       The buffer manager checker in ``tb/``, bound to the buffer
              manager's pipeline by ``make bufmgr-checks``, with a named
              check for each model counterexample and the one-cycle fill
              update
Constraints   The functional and the scan shift mode in ``constraints/``
Flow          Synthesis, scan, floorplan, power grid, placement, clock trees,
              routing, antenna repair, fill and GDS, run by ``make``
Sign-off      The configuration and limits in ``signoff/``, and the own
              checks of ``make own-checks``
Views         Routed database, DEF, GDS, LEF, Liberty for each mode at ss, tt
              and ff, netlists with and without supplies, SPEF for each
              corner and stand-alone SDC for each mode, built and checked
              against one another by ``make handoff``
Documents     The specification, the interface document, the design review,
              the integration notes, the lane table and the run records
============= ===============================================================

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Timing is on extracted wires at ss 1.60 V 100 C with maximum RC and at ff
1.95 V -40 C with minimum RC. Every figure comes from the whole sign-off of
``make signoff`` at commit e4e8755 and the own checks of the same run (run
record Release 1.0 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Required
     - Measured
   * - Setup and hold, both modes, ss, tt and ff
     - at least 0
     - func +0.201 ns setup (ss), +0.114 ns hold (ff), shift +1.708 ns
       setup (ss), +0.130 ns hold (ff), TNS 0
   * - ``core_clk`` tree at ss
     - skew 0.6 ns, insertion 3.5 ns
     - 0.288 ns, 2.990 ns
   * - ``lclk`` tree at ss
     - skew 0.5 ns, insertion 3.0 ns
     - 0.109 ns, 1.385 ns
   * - ``tx_fclk[3:0]`` against one another
     - within 1.5 ns
     - 0.059 ns (ss), 0.020 ns (ff)
   * - Lane data and control against ``tx_fclk``
     - within +-0.6 ns at ss and ff
     - -0.195 to -0.097 ns (ss), -0.084 to -0.070 ns (ff)
   * - Slot strobe to first lane word
     - at most 4 ``lclk`` cycles
     - 3 cycles, in every testbench run
   * - Fill update, registered descriptor to write port
     - one core cycle
     - checked inside the buffer manager by ``make bufmgr-checks``
   * - Payload in the workload run
     - at least 99.5%
     - 100.0%
   * - Outline and utilization
     - 2:1, 45%
     - 3,571 x 1,787 um die, 45.02%
   * - Size
     - about 37,000 cells
     - 37,024 standard cells in the routed design, 31,761 cells
       synthesized (31,743 without buffers and ties)
   * - Static IR drop, 3 mW per SRAM
     - 3% per rail
     - 0.061% on ``VDD`` and 0.060% on ``VSS`` (1.09 mV, estimate)
   * - Coverage
     - 90% of lines and branches
     - lines 97.98%, branches 97.12%
   * - Mutants
     - 85% overall, 70% in control logic
     - 29 of 30 (96.7%) overall, 15 of 20 (75%) in control logic

The power estimate is 113.1 mW at tt in the workload run, of which 65.6 mW is
in the nine SRAMs. Every figure that passes through an SRAM rests on the
SRAMs' typical Liberty view and is an estimate.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fails a sign-off check.

- At 32 flows the 5-bit ``cli_flow`` cannot carry a flow number at or above
  ``NUM_FLOWS``, so the drop of such a cell is never exercised.
- No port sequence of the testbench takes the ingress word FIFO past one
  word, so its shift path is not exercised.
- Six mutants survive, one over all modules and five in control logic, each
  a change that no port sequence can show or that needs a FIFO depth no port
  sequence reaches.
- The buffer manager checker runs as an own check, because sign-off's bench
  refuses a bind into the design.
- After a cut period the rate controller keeps the demand of the discarded
  pass for one pass.
- Every path through an SRAM is timed with the typical view only. Sign-off's
  DRC did not check density, and its LVS treated the SRAMs as black boxes.
- The routed design's antenna check runs in OpenROAD, because the router's
  own check passed nets that sign-off fails.
- The shift views are checked for their pins and arcs only, and the lane arcs
  of the functional views are about 0.12 ns pessimistic.

The integration notes, section Known limits, give these in more detail.
