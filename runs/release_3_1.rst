Release 3.1: three RTL repairs and both layouts rebuilt
=======================================================

Three defects of the shared RTL were mended in ``osm_ingress_rx`` and
``osm_ahb_slave`` (commit 755ae14), each with a test that fails on the RTL
before the repair and passes after it at 32 and 64 flows. Both configurations
were then laid out again by the scripted flow from synthesis, and each went
through ``make signoff`` in a clean clone. Neither is signed off: the own
clock slew check of ``osm_top`` is a listed miss at ss, and ``osm_top_64``
ended in SIGNOFF OPEN. This record covers the
defects and their tests, a fault of the testbench's power-up that the new
tests brought to light, the layouts, the sign-off runs and what stays open.

Defects and repairs
-------------------

========================================= ============================================= ==============================================
Defect                                    Cause                                         Repair
========================================= ============================================= ==============================================
A short cell just before a flush pulse    A first word could take the credit that a     The bypass is blocked in the cycle of the
lets the next cell through, and the       framing drop gives back in the same cycle,    flow's flush pulse and the cycle after it, as
claims wrap below zero                    without the flow's flush block. Its reserve   ``credit_ok`` is
                                          reached the credit state after the flush had
                                          read the held count
The first access after a fabric reset     The core-ready synchronizer of the slave was  The synchronizer has no reset
reads ``STATUS.core_ready`` as 0, and a   cleared by the fabric reset                   (``osm_sync`` with ``HAS_RESET`` 0)
clear of ``core_reset_seen`` is lost
A fabric reset can turn an abandoned      ``addr_q``, ``write_q`` and ``bus_wdata``     The three fields have no reset and load only
request into another write                were cleared while the register engine could  outside the fabric reset
                                          still copy them
========================================= ============================================= ==============================================

The other paths into the held and claim counts were read for the same gap
between the flush's read of the held count and its clear. A credit issued in
that gap would be decided in the pulse's cycle, which ``flow_block`` already
blocks, and a cell that ends in the pulse's cycle is marked as flushed and
gives no credit back. The claims are read at the clear with that cycle's
events added. Of the synchronizers that a domain's own reset clears, only
the slave's core-ready synchronizer answered an access wrongly: the
acknowledge synchronizer resets to busy by design, the engine's request and
fabric-reset flags and the FIFO's ready flags are reset with their own side,
and the lane toggles are reset with the core on both sides.

Tests
-----

The locked testbench gave way to one that the project may extend, so the
first two defects have phases in the bench's ``sweep_fabric`` run (commit
d2fec6d), which passes at both flow counts. The bench has its twelve runs
already, the most that sign-off allows.

- ``fabric_first_status``: eight fabric resets of 100 ns at four release
  phases while the core is ready; four trials read ``STATUS`` in the first
  cycle that the slave takes and expect 0x3, four write 2 to it and then
  expect 0x1.
- ``flush_after_framing_drop``: flow 27 (quota 8, credits held) is disabled
  and flushed while a good cell, a cell with ``cli_last`` on its third word
  and two good cells go back to back, with the first word swept over every
  core cycle of the flush write (52 trials at 32 flows, 85 at 64). After a
  second flush on a quiet bus, flow 27 (quota 8) and flow 28 (quota 100) must
  take their whole quotas.

The third defect shows only inside the design in a zero-delay simulation,
because every field clears at once and the engine then makes a harmless read
of address 0. Its test is an own check, ``make ahb-hold-checks``: a checker
bound into ``osm_top`` compares every copy that the register engine makes
with the request that the slave raised, and counts field changes while the
slave is in reset, beside a bench that resets the fabric for 100 ns in each
``hclk`` cycle of a ``CTRL`` write at four phases.

Each defect is planted back by a patch in ``tests/cases``, and both sign-off
configurations list the patches as faults, so that every sign-off shows each
test failing on its defect.

=========================================== ============================= =============================
Test, on the RTL                            32 flows                      64 flows
=========================================== ============================= =============================
``fabric_first_status``, repaired           pass                          pass
``fabric_first_status``, defect 2 planted   8 failures: STATUS 0x2, and   8 failures, the same
                                            0x3 after the clear
``flush_after_framing_drop``, repaired      pass                          pass
``flush_after_framing_drop``, defect 1      fails at core edge 34: flow   fails at core edge 66
planted                                     27's enable gets ERROR
``make ahb-hold-checks``, repaired          2,489 copies, 132 resets, 0   4,027 copies, 208 resets, 0
                                            mismatches                    mismatches
``make ahb-hold-checks``, defect 3 planted  mismatches: the engine copies the same
                                            write 0 to address 0 of a
                                            raised ``CTRL`` write
=========================================== ============================= =============================

The sweep ran 53 trials at 32 flows in its first form. In its final form,
after the power-up change below, the planted ingress defect fails two trials
at core edge 34, and in the second of them flow 28 gets no credit either,
which is the defect's second symptom: the claims total has wrapped and stops
every credit.

Power-up of the testbench
-------------------------

The own checks that build the bench with a checker bound in (buffer manager
and clock gating checks) failed in 12 runs on the repaired RTL: the
provisioning's ``CTRL`` writes got ERROR from the share rule. A probe showed
the claim and held counts of some flows at random values after the reset. A
reset net that starts low has no falling edge, so in simulation a flip-flop
with an asynchronous reset whose clock gate stays closed through the reset
never takes it, and which nets start low depends on the simulator's random
start. The same bench on the release 2.0 RTL failed at Verilator seeds 4 and
9 of seeds 1 to 12 too; sign-off's seed 1 passes on both. Silicon is not
affected, since the reset acts on the level.

The bench now starts with ``test_mode`` and the resets high, drops the
resets after 0.5 ns, which reaches every flip-flop through the reset
synchronizers' bypass, and drops ``test_mode`` 0.5 ns later, before the
tests start (commit 8767e4b). Seeds 1 to 12 then pass ``overload``, and seeds
1, 4 and 9 pass all twelve runs at 32 flows. The change moved the clock
phases by a fraction of a nanosecond, and the flush sweep's check that the
measured first-word edge equals the counted one failed by one in most
trials, because the measure is taken from the address phase, which lies a
fraction of an ``hclk`` cycle from the core edges. That check now fails only
beyond one edge.

Layouts
-------

Both configurations were built again from synthesis by ``make layout``
(about 7 and 10 minutes). Synthesis gave 31,910 cells for ``osm_top`` and
51,108 for ``osm_top_64`` (32,295 and 50,831 before).

On the first layout of ``osm_top`` sign-off's electrical check failed one
item: ``core_rst_n`` met logic with no buffer. Setup repair after the clock
trees had taken out the port's buffer and hung the test-mode reset mux on the
port itself. The clock tree stage's loop that buffers bare inputs became a
proc of its own (``flow/port_buffers.tcl``), run there as before and again
after the repairs of the clock repair and global route stages (commit
12f0a58). A first form that knew only buffer cells put a second buffer on 40
inputs that hold repair had already given a delay cell; the final form counts
hold delay cells as buffers, as the check does, and buffered ``core_rst_n``
alone.

The routed layout of ``osm_top_64`` had no signal net inside a clock rule's
spacing, so its configuration no longer takes the clock rule repair, which
stays in the tree with its ECO stages (``flow/Makefile`` stage
``rule_repair``, ``flow/rule_repair_plan.tcl``, ``eco.mk``) and runs at
commit b417b35.

============================ ======================================= =======================================
Item                         ``osm_top``                             ``osm_top_64``
============================ ======================================= =======================================
Final DEF MD5                ``a3ebbf29e9701f34ef358c429c31715b``    ``93243f5adfdd5a9f8f6ee42c8b94f807``
Final netlist MD5            ``464da2425af612b71a8ffe9cafe8cbe5``    ``8fc7744c1476fe5db102e6d6ebfe8d84``
Flow slack, core_clk, ss     setup +0.29, hold +0.52 ns              setup +0.80, hold +0.51 ns
Utilization (own check)      45.23%                                  44.89%
Spare cells                  36 clusters, 468 cells, 72 flops        46 clusters, 598 cells, 92 flops
============================ ======================================= =======================================

Clean clones of commits 47b3d0e and 24904f2 built the same DEF and netlist
sums as the working build.

Partial sign-offs
-----------------

Before the whole runs, ``signoff run --only`` with ``--record`` judged every
group of the new layouts but the bench groups and wrote their figures into
``runs/signoff.csv``. Every group passed on both configurations: size,
structure, equivalence, rtl, crossings, placement, grid, macros, routing,
antennas, parasitics, electrical, slack, corners, clocks, constraints,
exceptions, SDC, LVS and DRC (236 rules, SRAMs as the kit's black boxes,
density not checked), and on ``osm_top`` power (69.47 mW at tt) and IR drop
(0.0385% on VDD, 0.028% on VSS). The bench, coverage (lines 98.21%,
branches 97.28%), mutants (28 of 30, 15 of 20), faults (4 of 4) and
gate-level simulation (24 of 24 items) of ``osm_top`` passed in runs of their
own; at 64 flows the bench passed 13 of 17 items, with the four listed runs
open as before, and the faults 4 of 4.

Worst slack on sign-off's extraction, in ns (hold includes the output hold,
and the hold figure of sign-off's summary takes removal too, +0.120 ns at ff
for ``osm_top`` and +0.102 ns for ``osm_top_64``):

=================== ======== ======== ======== ======== ======== ========
Mode                Setup ss Setup tt Setup ff Hold ss  Hold tt  Hold ff
=================== ======== ======== ======== ======== ======== ========
osm_top func        +0.204   +0.249   +0.245   +0.264   +0.230   +0.113
osm_top shift       +1.974   +7.062   +9.115   +0.499   +0.230   +0.113
osm_top capture     +1.974   +7.062   +9.115   +0.499   +0.230   +0.113
osm_top_64 func     +0.196   +0.246   +0.245   +0.271   +0.208   +0.106
osm_top_64 shift    +2.566   +7.314   +9.259   +0.516   +0.208   +0.106
osm_top_64 capture  +2.566   +7.314   +9.259   +0.516   +0.208   +0.106
=================== ======== ======== ======== ======== ======== ========

Own checks
----------

On ``osm_top``, 16 own checks passed and one failed: clock slew at ss reads 9
of 9,260 ``core_clk`` tree pins over the 0.22 ns limit, at most 0.2277 ns,
where release 2.0 read 0.208 ns. Two nets carry them:

- ``clk_spine_channel_east_0``, the channel spine's first segment east of the
  trunk, has the same 1,100 um of wire, the same inverter and the same three
  SRAM delay cells as in release 2.0, but 5% more wire capacitance from its
  neighbours on the flow's extraction (0.181 pF against 0.171 pF). Its far
  end reads 0.2277 ns.
- ``clk_branch_band_5_net`` grew from 300 to 480 um of wire, with five
  leaves that lie further apart than its five leaves of release 2.0, and
  those leaves read up to 0.2270 ns.

Two attempts failed, each built in a folder of its own from the same
synthesis:

- The SRAM gates' early delay cells placed beside the spine, so that the
  spine carries no stub to them. The delay cells then drive the stubs, and
  the worst pins became the gates' clock pins at 0.263 ns on the flow's
  extraction, with the band branch's leaves still at 0.228 ns. Dropped.
- ``osm_top``'s plan with the spine segment of the derivative (600 um in place
  of 700) and branch groups of at most 450 um (600), against the two nets.
  Global routing stopped on one edge one track over its cut capacity at
  (952, 207) um in the logic band, the flow's own stop, and the attempt was
  not taken further in this release.

The item is a listed miss of ``osm_top`` in ``tests/pending_own.txt``; tt and
ff pass.

On ``osm_top_64``, 15 own checks passed and two are listed misses, as in
release 3.0. The buffer manager's ``pacer_spread`` covers are unchanged. The
clock slew at ss grew from 11 pins at up to 0.228 ns to 52 of 14,183 pins at
up to 0.259 ns: 41 in the trees of eight credit-state gates (flows 36, 39,
41, 48, 49 and 51 to 53), whose 20 registers placement spread over up to
480 um, so that each gate drives a branch of up to five leaves on a net of up
to 540 um, and 11 in the taps and pads below the pacer's accumulator and
count gates. Its row states the new figures.

The new own check ``ahb-hold-checks`` passed on both configurations.

Whole sign-off from clean clones
--------------------------------

``make signoff`` builds a configuration from its RTL to GDS, runs its whole
sign-off, then the own checks and the SRAM path report. Each configuration
ran in a clean clone inside the project's folder with an empty build folder,
one after the other.

``make signoff SIGNOFF_CONFIGS=osm_top`` at commit 47b3d0e ended with exit 0
in 48 min 50 s, with the final DEF ``a3ebbf29...`` and netlist
``464da242...`` of the working build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 648 s
    PASS  power        5 of 5 items passed, 724 s
    PASS  slack        63 of 63 items passed, 773 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  clocks       33 of 33 items passed, 1056 s
    PASS  lvs          11 of 11 items passed, 1274 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1579 s
    PASS  drc          3 of 3 items passed, 2121 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 151 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=31910 ... wire_length_um=2.7518e+06 power_mw=69.47
      period_ns=12 setup_slack_ns=0.20408 hold_slack_ns=0.11289 timed_endpoints=60065 ...
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels

Own checks: 16 passed, 1 listed miss (clock slew at ss), 0 failed.

``make signoff SIGNOFF_CONFIGS=osm_top_64`` at commit b601377, whose layout
files equal those of 47b3d0e, ended with exit 0 in 57 min 8 s. Its flow had
been built first in the same clone (``make CONFIG=osm_top_64 -f
flow/Makefile flow layout``, the final DEF ``93243f5a...`` of the working
build), so the run went on to the sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    OPEN  coverage     1 of 2 items passed, 190 s
    OPEN  bench        13 of 17 items passed, 277 s
    OPEN  mutants      0 of 1 items passed, 734 s
    OPEN  power        0 of 1 items passed, 946 s
    OPEN  ir           0 of 1 items passed, 946 s
    PASS  slack        63 of 63 items passed, 1049 s
    PASS  clocks       33 of 33 items passed, 1528 s
    PASS  lvs          11 of 11 items passed, 1538 s
    OPEN  gatesim      16 of 24 items passed, 1703 s
    PASS  drc          3 of 3 items passed, 2836 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 176 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=51108 ... wire_length_um=4.1886e+06 period_ns=12
      setup_slack_ns=0.19578 hold_slack_ns=0.10198 timed_endpoints=89808 ...
    SIGNOFF OPEN osm_top_64 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: frozen, rebuilt, levels

Every open item is a row of ``tb/pending``, from the four runs that miss at
64 flows as in release 3.0; the ``sweep_fabric`` run with its new phases
passes on the RTL and on both netlists. Own checks: 15 passed, 2 listed
misses (buffer manager covers of ``pacer_spread``, clock slew at ss), 0
failed.

The release run ``signoff run signoff/osm_top.toml --release -j 8 --out
build/signoff/release`` then ran in the clone of ``osm_top``'s sign-off,
brought to commit f30ef35, which changes only documents and records, on the
same build. It ended with exit 0 in 43 min 6 s::

    PASS  drc          3 of 3 items passed, 2390 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 180 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels

with the figures of the ``make signoff`` run. Release 3.1 is commit f30ef35.

CI at commit 24904f2, in a clean clone with an empty home, passed 27 of 27
steps (19 for ``osm_top``, 8 for ``osm_top_64``) in 862 s, beside the
sign-off of ``osm_top``, and at commit 465714d, with every record above, 27
of 27 steps in 901 s. The hand-off views of both layouts were built by
``make handoff`` and ``make CONFIG=osm_top_64 handoff`` and pass their check.

What failed or stays open
-------------------------

- ``osm_top``'s clock slew at ss is a listed miss after two attempts (above).
- The flush sweep rests on one trial: only the trial at core edge 34 (66 at
  64 flows) meets the defect, and a change of the crossing's timing could move
  the critical cycle between trials. The sweep does not read the counters, so
  it does not check that the word in the pulse's cycle counts as
  ``DROP_CREDIT``.
- ``fabric_first_status`` covers a ready core only.
- The hold check uses internal names and assumes the engine's IDLE state is
  coded as 0. It also fails on any field change while the slave is in reset,
  which is stricter than the specification's rule (stable while ``bus_req``
  is 1). It runs in the simulator of the own checks, not in Verilator.
- The repair leaves one branch of the slave unreached by the bench
  (``osm_ahb_slave`` lines 186 to 188: a core that stops being ready while the
  slave waits for an abandoned handshake to return to idle). The old
  synchronizer's reset reached it after every fabric reset. Coverage still
  passes at 98.21% of lines.
- The own-check selftests of the netlist reset and the buffer manager are
  made for 32 flows and fail in ``make CONFIG=osm_top_64
  own-checks-selftest``; CI runs them for ``osm_top`` alone.
