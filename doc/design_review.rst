Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below keeps its failing case, its severity, the fix taken into
the plan, and the test or run that covers it. A second review of the plan
added the cases R2-1 to R2-6, and a closure review of the signed-off design
added C-1 to C-6. The hand-off review of release 1.0 added H-1 to H-3, and the
reviews of the plans for releases 1.1, 1.2, 1.3, 2.0 and 3.0 added RV-1 to
RV-24. Where a cover is still missing, the row says so. Rows of an earlier
release keep the design of that release, so RV-1, RV-4 and H-3 describe spare
flip-flops that release 2.0 has replaced (RV-16).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - With accumulators that keep their remainder, the last container of
       every flow falls due in slot P. At P = 64 with two flows at count 1,
       one of them sends its container in the next period and misses its
       announced count.
     - serious
     - Every accumulator is loaded with P - 1 at each period start, and what
       is still due at the period's end is dropped and counted.
     - Testbench check ``dr1_count`` in every run, with count changes in ``reprovision`` and ``period_shrink``.
   * - DR-2
     - Counts clamped flow by flow can add up to more than P (5,552 against
       4,096 with ten overloaded flows), so announced containers cannot be
       sent.
     - moderate
     - Increases come only from the headroom P less the sum of counts,
       starting from a rotating flow, and a withheld increase holds the
       integrator.
     - Testbench run ``overload`` (checks ``dr2_sum`` and every announced container sent).
   * - DR-3
     - A reset of one side alone moves the FIFO's pointer on that side only,
       so the other side sends stale words again or loses unread ones.
     - serious
     - Either reset clears both sides, each side leaves reset through its own
       synchronizer once both are released, and the lanes discard words up to
       a start flag.
     - Testbench runs ``sweep_line`` and ``sweep_core`` (resets across a container, checks ``cell_data_order``, ``cut_container_words``, ``first_after_release``).
   * - DR-4
     - An access to a core register while the core is in reset is never
       acknowledged, and AHB-Lite has no time-out, so the fabric stalls.
     - serious
     - A synchronized core-ready status gives ERROR at once, and a four-phase
       handshake that either reset returns to idle.
     - Testbench runs ``sweep_fabric`` and ``resets`` (``dr4_error_at_once``, ``dr4_bounded``, ``no_replay_after_fabric_reset``).
   * - DR-5
     - Random quotas after power-up issue credits for flows that nobody
       carries until the pool is claimed, and a torn-down flow keeps its
       claims.
     - serious
     - Quotas and enables are flip-flops that reset to 0, the descriptor
       memory is cleared after a core reset, a sticky status bit asks for new
       provisioning, and a per-flow flush forgets held credits.
     - Testbench runs ``credits`` (``dr5_no_credit_before_provisioning``, random start state) and ``reprovision`` (``teardown_cells_freed``, ``teardown_credits_return``).
   * - DR-6
     - A count outside newly written limits cannot satisfy both the step limit
       and the range.
     - moderate
     - The step limit wins and the count walks toward the limits by two a
       period with the integrator held. Minimum and maximum share one
       register.
     - Testbench run ``reprovision`` (``dr6_walk_down``, ``dr6_walk_up``, ``dr6_step``).
   * - DR-7
     - A flow at count 0 has no container in which to announce its next count.
     - moderate
     - An enabled flow's minimum is at least 1 (a write of 0 gets ERROR), and
       P is at least ``NUM_FLOWS``.
     - Testbench run ``reprovision`` (``dr7_resume``).
   * - DR-8
     - A flow number at or above ``NUM_FLOWS`` indexes past the credit state.
     - minor
     - Such cells are dropped and counted, and per-flow register accesses get
       ERROR.
     - Testbench run ``sweep_fabric`` (``dr8_flow_register_error`` for flows 32 to 127). At 32 flows the 5-bit ``cli_flow`` cannot carry a flow at or above ``NUM_FLOWS``, so the drop of such a cell is not exercised.
   * - DR-9
     - With a plain forwarded clock the lane data leaves about 0.8 ns (ss) and
       0.24 ns (ff) after the clock, outside the window.
     - serious
     - The forwarded clock path carries a delay that matches the launch
       flop's clock-to-output, and each lane's flops and forwarding cell hang
       on one leaf.
     - Lane table from the routed design at ss and ff, and output slack of
       the lanes in sign-off at both corners.
   * - DR-10
     - The lane window cannot hold in shift mode with 1.5 ns of uncertainty.
     - moderate
     - The window applies in ``func`` only.
     - Shift-mode constraints (lane outputs as outputs of ``lclk``), and
       shift-mode timing in sign-off.
   * - DR-11
     - Hold at the framer capture flops binds at the slow corner, where their
       clock latency is largest.
     - moderate
     - Capture flops on a short early branch of ``lclk``, input delay sized at
       ss.
     - Hold slack of the framer inputs in sign-off at ss and ff.
   * - DR-12
     - The half-cycle SRAM read leaves about 3.7 ns for wires and mux, which a
       2.2 mm path from the far macro misses.
     - moderate
     - Budget 3.7 ns, place the one-hot mux and its capture register at the
       pool's centroid, and put P4 near the middle of row 2.
     - Placed timing of the pool read paths, in the run record of the trial
       placement.
   * - DR-13
     - An 800 um logic band left a 22 um north corridor for about 130 pins,
       and rows under 14 um get no taps.
     - minor
     - A logic band of about 700 um and a corridor of about 100 um.
     - The floorplan check that CI runs on the placed design.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - Round robin among due flows sends a flow with count 65 once in the
       first half of a 128-slot period and 64 times in the second.
     - serious
     - The pacer grants the due flow with the largest accumulator and uses
       round robin only between equals.
     - Testbench run ``pacer_spread`` (``case1_spread``, with flow 0 at 33 and 31 flows at 1 in P = 64) and the grant order against the reference model's vectors (``pacer_vectors_design``, ``pacer_order``).
   * - R2-2
     - When P shrinks, or a flow is enabled on a full line, the counts add up
       to more than P and stay there.
     - serious
     - Minima that total more than P are refused, flows above their minimum
       are cut by up to two a period until the counts fit, and a smaller P is
       applied only once the announced counts fit it.
     - Testbench run ``period_shrink`` (``case2_counts_within_period``, ``case2_period_applied``, ``case2_new_flow_starts``, ``case2_new_flow_every_period``).
   * - R2-3
     - Idle flows with large quotas hold every credit, so another enabled flow
       never gets one.
     - serious
     - A quota or enable write that takes the enabled flows' total above 768
       gets ERROR, each flow counted at the larger of its quota and its
       claims.
     - Testbench run ``credits`` (``case3_ctrl_over_768``, ``case3_flow4_credits``).
   * - R2-4
     - A line reset alone changes core-side FIFO state asynchronously under
       running assembler flops.
     - serious
     - Each side is reset asynchronously by its own reset only, and
       synchronously by the other's.
     - Testbench run ``line_stall`` (``case4_loss_one_container``), and ``sweep_line`` for line resets in each cycle of a transfer.
   * - R2-5
     - After the core falls a few slots behind, the period-start container is
       held for almost a whole period.
     - moderate
     - A period-start container that arrives after its slot is sent without
       waiting. The lanes report how many slots late it went, and the pacer
       ends that period as many slots early (the specification, section Period
       catch-up).
     - Testbench run ``line_stall`` (``case5_resume_at_once``, ``case5_no_idle_run``, ``case5_catch_up``, ``underrun_realign``, ``gap_spanning_period``), and run ``period_gap`` for a framer that stops ``fr_period`` (``period_hold_without_fr_period``, ``late_count_saturation``, ``catch_up_cut_length``).
   * - R2-6
     - A newly enabled flow has no container in which to announce its first
       count.
     - serious
     - An idle container of the period before carries the first count with
       the announce bit, and the start waits for a free idle slot.
     - Testbench runs ``reprovision`` and ``period_shrink`` (``case6_announce``, ``announce_first_count``, ``announce_tributary``).

Closure review
--------------

The signed-off design was read again as a block owner would before hand-off,
for exceptions whose kind is not true and for behaviour that no run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C-1
     - The sign-off configuration listed the buffer manager and the ingress
       writer as retimed, which synthesis does not do. The rtl check's
       reader flattens an unpacked array of registers into one vector and
       names an entry aliased to an output port after the port, so 75
       registers on each side found no partner. The assembler's pool read
       indexed an 11-entry array with a 4-bit slot, which one reader takes as
       able to pass the end.
     - serious
     - The ingress word FIFO and spare stack are one generate entry a word
       with decoded enables, the enqueue queue is a head and a tail register
       set, and the assembler picks the cell by a bounded loop. The retimed
       entry is removed.
     - The rtl check with every register and macro input proved (run record
       RTL reading), and the flow's equivalence check.
   * - C-2
     - An announcement that falls into the slots cut by a period catch-up is
       lost, so the flow's first container, or a changed count, goes out
       unannounced.
     - serious
     - The end of a cut period keeps P and the current and next counts, and
       the next period announces them again (specification, section Period
       catch-up).
     - Testbench run ``pacer_spread`` (``late_start_first_announce``,
       ``late_start_count_change``) and, in every run, ``cut_period_repeat``,
       ``count_from_full_period`` and ``first_count_announced``. All fail on
       the RTL before the fix.
   * - C-3
     - A flush of an enabled flow lets a word of the old queue that reaches
       the pins after the flush take the new credit.
     - moderate
     - A CTRL write with flush gets ERROR while the flow is enabled or when
       it sets enable (interface, section Registers).
     - Testbench run ``credits`` (``flush_enabled_refused``), which fails on
       the RTL before the fix.
   * - C-4
     - No run held ``cli_ready`` low while ``cli_valid`` was high, so the
       ingress word FIFO never held more than one word and credit case 2 was
       only approximated.
     - moderate
     - None in the design. The specification gives the reason for the
       FIFO's depth (section Receiving cells): the credit rule keeps a spare
       cell ready for every credited first word, and the buffer manager takes
       an enqueue within a few cycles, so no port sequence found fills the
       FIFO past one word. Credit case 2 cannot occur at the ports, since a
       new credit waits for the flush to be served.
     - Run ``period_gap`` holds ``cli_valid`` high through the post-reset
       initialization (``ready_after_initialization``), and run ``credits``
       lands a flush inside a burst of the flow's cells with the line stopped
       (``credit_case2_new_credit_after_flush``). Run record Back pressure on
       the client bus and the last survivors. The FIFO's two shift-path mutants stay listed as
       survivors.
   * - C-5
     - Seven mutants survived the testbench, among them the lane's late-count
       saturation, which needs more than 8,191 slots without ``fr_period``.
     - moderate
     - None in the design. The testbench gained run ``period_gap``, which
       stops ``fr_period`` for 8,215 slots, and a line reset in run
       ``resets`` that holds the core in reset across a slot with
       ``fr_period``. The survivors that remain are argued in the run
       records Back pressure on the client bus and the last survivors, and
       Closure at the cause.
     - Run ``period_gap`` (``late_count_saturation``,
       ``catch_up_cut_length``) and run ``resets``
       (``line_reset_period_hold``), each failing on its mutant's patch in
       ``tests/cases``.
   * - C-6
     - The buffer manager's cycle alignment cannot be seen at the ports, so
       the testbench swept request phases without showing that each model
       counterexample's interleaving was hit, and the one-cycle fill update
       was taken on trust.
     - moderate
     - A checker bound to the buffer manager's pipeline signals holds named
       checks for cases 1 to 8, the stage descriptors and the fill update
       with its same-flow bypass, and counts a cover for each. A run fails
       when a cover that it must hit stays at zero.
     - ``make bufmgr-checks`` in Verilator and in the simulator; the workload
       run gives 33,978 fill updates, 181 of them through the bypass one
       cycle apart.

Hand-off review of release 1.0
------------------------------

Release 1.0 was read as a chip team reads a block before it accepts the
hand-off. Three things that a production block carries were missing, and one
margin rested on an assumption that the kit's data does not support.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case or margin
     - Severity
     - Fix
     - Cover
   * - H-1
     - SRAM timing at ss and ff rested on a 10% derate of the typical view,
       while the kit's standard cells are about twice as slow at ss and two
       thirds as fast at ff. Timed again under derates from the kit, the 1.0
       layout has no failing path. The read of pool bank 0 into
       ``u_pool.rd_data`` loses 0.55 ns and keeps +1.405 ns at ss.
     - serious
     - Derates from the standard cells' delay ratios (specification, SRAM
       timing at the sign-off corners): 2.49 late and 0.51 early on the
       macros' delays, 2.49 on their setup checks, hold checks at the view's
       values, in both modes and at every corner. The integration notes give
       the access-time budget at each SRAM port.
     - Run record SRAM derates from the kit's standard cells; ``make
       sram-derates`` in CI, failing on ``tests/cases/sram_derate_low.sdc``;
       ``make sram-paths`` and sign-off's slack group on the 1.1 layout
       (run record Release 1.1 layout).
   * - H-2
     - The free rows held plain filler only, so the block added no
       decoupling capacitance of its own beside logic that draws about
       47 mW at tt.
     - moderate
     - Decap cells before detailed routing in alternate rows of the logic
       band, at least 1.76 nF, ten times the logic's switched capacitance per
       cycle (specification, Decoupling capacitance). The flow stops below
       that.
     - Run record Release 1.1 layout (decap count, area, shares, and the
       DRC, LVS, antenna, IR and power groups of sign-off).
   * - H-3
     - No spare cells, so a functional fix after tape-out would need new
       base layers.
     - moderate
     - 34 clusters of tied spare gates and reset flip-flops beside every unit
       and in each clock domain's area, created after global placement, kept
       out of the scan chains and the trees (specification, Spare cells).
       Detailed placement stops if repair lost, changed or rewired a spare.
     - ``make spare-table`` and the spare cell table; the floorplan check,
       failing on ``tests/cases/floorplan_spare_bad.def``; whole sign-off on
       the 1.1 layout (run record Release 1.1 layout).

Review of the release 1.1 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RV-1
     - Spare flip-flops with tied inputs have no clock, so the flow's
       constrained-pin check stops the placement and clock-tree stages, and
       the floorplan check counts them as flops without scan.
     - serious
     - The specification names the spare flip-flops as the only flip-flops
       outside full scan and without a clock. The constrained-pin checks and
       the floorplan check exempt exactly the ``spare_*`` names and print the
       count (68 spare pins in the flow, 68 flops in the
       floorplan check).
     - ``make floorplan-check-ci`` with ``tests/cases/floorplan_spare_bad.def``,
       where a plain flop and a flop named ``u_pacer.spare_dfrtp_0`` still
       fail; the placement and tree stages of the 1.1 flow.
   * - RV-2
     - The other OpenRAM macro's slow and fast views are at 1.8 V and 25 C
       and equal its typical view scaled by 1.10 and 0.90, so weighing them
       in would return the 1.0 derate.
     - serious
     - Derates from the standard cells at the sign-off conditions only. The
       derate script reads the macro's three views and reports the scaling.
     - ``constraints/sram_derates.txt``; run record SRAM derates from the
       kit's standard cells.
   * - RV-3
     - Per-corner derates in one constraint file would give the repair
       sessions, which load both corners, one corner's factors, and the
       hand-off constraints are written from the ss session.
     - serious
     - One conservative pair in both modes for every corner: 2.49 late on
       delays and setup checks, 0.51 early on delays. The hold checks keep
       1.00, because sign-off refuses an early check derate below 1 and the
       views' hold times are negative.
     - ``make sram-derates``; the hand-off constraints of release 1.1.
   * - RV-4
     - A pending row for spares would leave the release open.
     - moderate
     - No entry for spares. The spare flops' clock pins are tied, since with
       them unconnected the early sign-off failed ``constrained`` on 64 spare
       flops.
     - Whole sign-off and the release run on the 1.1 layout (run record
       Release 1.1 sign-off).
   * - RV-5
     - CI ran 966 s at its last landing against 1,200 s.
     - moderate
     - Decap goes in after the stages that CI runs. The spares stage runs in
       CI's placement and adds under a second.
     - CI on a clean clone after the release commit (run record Release 1.1
       sign-off, section CI).

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (clock gating of the SRAM ports and of idle register
groups, power goal 85 mW) was reviewed for faults in ordinary operation, at
limits and mode changes, and against the budgets. Each finding, its failing
case, the fix in the release and the run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RV-6
     - Release 1.1's tree reached 3.377 ns at ss at the row 2 write clock
       pins. A gate of 0.35 to 0.37 ns added below that leaf gives about
       3.73 ns, over the 3.5 ns insertion target, and a gate with a single
       sink cannot be a branch point.
     - serious
     - Each SRAM gate drives its macro pin alone, with no buffer below it,
       and the tree builder takes the gate as a leaf and counts its delay.
       The flow marks the gate's output net so that no tree is built below
       it, and delays an early pin ahead of its gate.
     - Clock-tree check on the 1.2 layout (run record Release 1.2 layout):
       latest gate clock pin 2.495 ns, insertion 2.829 ns and skew 0.393 ns
       at ss; each gate's arrival and stages printed.
   * - RV-7
     - With the macros mirrored, ``clk0`` is on the west edge near the north
       corner. A port 0 gate placed by the bottom edge would drive the pin
       through 0.4 to 0.8 mm of wire: 0.6 to 1.1 ns late and a slew of 0.5
       to 1.2 ns at ss.
     - serious
     - The flow places each gate by its pin's name, on the edge that holds
       the pin, just outside the 10 um halo, holds it through global
       placement and stops if it ends over 30 um from the pin. The pool
       gates are kept out of the pool read region, whose legalization had
       pulled them up to 2 mm away in a first trial.
     - Detailed placement stage of the 1.2 flow (all 18 gates within 30 um);
       clock-tree check (gate to pin 0.31 to 0.39 ns at ss).
   * - RV-8
     - Each cell costs two link writes and two link reads, so at full line
       load a link port is selected in about 0.43 of the cycles, not under a
       third.
     - moderate
     - All activities are measured as one set in the workload run before the
       RTL change (pool ports 0.116 to 0.121, link ports 0.185 to 0.193,
       descriptor ports 0.370 and 0.425), the saving is estimated from them,
       and the specification's section Power allows about 2.2 mW for full
       line load.
     - Run record Power report of release 1.1; sign-off's power group on the
       1.2 layout.
   * - RV-9
     - A mutant that holds a gate's enable high changes power only, so the
       locked port-level bench lets it survive.
     - moderate
     - A gating check in files of its own compares each gate's pulses with
       the port's select or a reference enable in every cycle of the
       workload, and the test enable in a gating bench in both modes. The
       two gating mutants that survived sign-off's draw are each caught by
       it.
     - ``make gating-checks``, ``make gating-checks-selftest`` (write gate
       held open) and ``make gating-checks-survivors`` (flow 3's enable held
       high; flow 24's gate clock inverted).

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 keeps each level of ``error_toggle`` for at least two
``lclk`` cycles by a metal-only ECO on the 1.2 layout, built from spare cells.
It was reviewed by reading, for ordinary operation, limits, errors and mode
changes, spare capacity, hold on the rewired paths, resets, scan, and the lock
with a second sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-10
     - At the bench's ``core_clk`` of 12.0 ns every 12.8 ns level holds a
       core edge in a simulation without delays, and an underrun in
       mid-container cannot occur, so the 1.2 RTL and the patched RTL give
       the same ``LINE_ERRORS`` and a hold-bit mutant survives.
     - serious
     - A rule check bound to the lane transmitter, with a bench of wide
       strobes and underruns; an end-to-end count with ``core_clk`` at 20 ns
       and pairs at 20 core phases; a fault in the ECO configuration that
       restores the 1.2 transmitter and must fail the bench.
     - Run record Line error toggle (57 of 75 on 1.2, 75 of 75 patched;
       hold-bit and pending-bit mutants fail); ``make toggle-checks``,
       ``make toggle-netlist`` and their must-fail runs on the restored 1.2
       transmitter; at release 1.3 the ECO configuration's fault.
   * - RV-11
     - Pairs meet only with ``core_clk`` slower than ``lclk``, and then two
       core cycles exceed 25.6 ns, so the claim of two core cycles fails
       where the reason applies. The interface said that every early strobe
       is counted, which a long burst no longer gives.
     - moderate
     - The specification (sections Errors and Counters) and the interface
       state the core clock range (one period plus aperture up to about
       24 ns, two cycles at 12.0 ns), the bursts counted in full and the
       loss of a longer one.
     - Transmitter bench: bursts of 4 and 7 events give 3 and 5 changes as
       stated; end-to-end count at 20 ns.
   * - RV-12
     - A tie cell gives its net no diffusion area, so a dead input tied
       through 141 um of met1 or met2, or 62 um of met3 or met4, fails the
       antenna ratio, and the flow's only repair is a new buffer.
     - moderate
     - The old logic keeps its inputs on their driven nets; the ECO's nets
       are routed on met1 to met3; the stage runs the antenna pin check on
       its DEF and stops on any pin.
     - ECO stage (run record Release 1.3 ECO): 0 antenna violations in the
       router's check, 0 pins in the own check; sign-off's antenna check.
   * - RV-13
     - The router also reroutes neighbours and clock trunks, and a frozen
       table of base layers, pins, outline and ports passes an ECO that
       rerouted the ``lclk`` trunk.
     - moderate
     - Every other net is held as special wiring while the ECO's nets are
       routed; the frozen table keeps the clock trees and met1 to met5 with
       their vias except exactly the ECO's 18 nets, and a goal caps
       ``nets_rerouted`` at 18.
     - Sign-off of the ECO configuration: frozen 17 of 17 items,
       ``nets_rerouted`` 18.
   * - RV-14
     - One configuration's bench, coverage and mutants took 594 s of CI's
       1,040 s, so both would take about 1,634 s.
     - moderate
     - CI's bench step runs the ECO configuration on the patched copy in
       place of the base's, whose RTL and bench are locked; the base's bench
       runs in ``make signoff``.
     - CI (``make ci``, step ``eco-bench`` at release 1.3; from release 2.0
       one configuration, step ``bench-signoff``).

Review of the release 2.0 plan
------------------------------

Release 2.0 rebuilds the base layers of release 1.3 with the same function and
targets. It adds planned clock trees of clock cells under a clock routing
rule, a limit on clock-path transitions, a stated duty cycle, a third timing
mode ``capture``, SRAMs that stay quiet while the chains shift, and spare
flip-flops on the scan chains. The plan was reviewed by reading, for faults in
ordinary operation, at limits and mode changes, and against the budgets. The
insertion delay with clock cells alone, the lane window, power, utilization
and chain lengths were worked through again and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-15
     - With ``scan_en`` at 0 the functional crossings are live in capture,
       and the reason that bounds them in shift (no chain crosses a domain)
       no longer applies. With release 1.2's trees at ss, ``lclk`` sinks
       arrive about 1.1 ns after the edge and ``core_clk`` sinks 2.4 to
       2.8 ns after it. If the tester raised both clocks together, a pointer
       or toggle launched on ``lclk`` would reach the first synchronizer
       stage on ``core_clk`` well inside its hold window, and ``hclk`` into
       the core behaves alike. The capture would take the new value where
       the pattern expects the old one, and bounded crossings hide it.
     - serious
     - The tester pulses exactly one clock domain in each capture cycle.
       ``constraints/osm_top.capture.sdc`` states this as the reason for
       bounding the crossings as in shift
       (``set_max_delay -ignore_clock_latency 12.0`` and
       ``set_false_path -hold``), from each domain's registers to the clock
       that they cross into. A reset port is timed from its own domain's
       clock over the whole 50 ns tester cycle, into every flip-flop that it
       reaches, because a reset changed in one domain's capture cycle is
       first sampled by another domain a tester cycle later.
     - Sign-off's timing of the capture mode at ss, tt and ff
       (``make signoff``); the capture procedure of the integration notes,
       section Scan and test mode. In the whole sign-off run of the release
       layout of commit f61af43 the capture mode keeps +2.283 ns of setup at
       ss, +0.120 ns of hold and +0.171 ns of removal at ff.
   * - RV-16
     - A spare ``sdfrtp`` with RESET_B tied high powers up unknown. A change
       that takes it as a state bit by D and Q alone leaves a control output
       unknown after reset, fails the reset simulation and is not equivalent
       to the RTL, unless the change also moves RESET_B off its tie.
     - moderate
     - Each spare flip-flop is a ``sky130_fd_sc_hd__sdfrtp_2`` with D tied
       low. Its clock is its cluster's domain, so it is a sink of that tree.
       RESET_B takes the domain's synchronized reset, which the flow traces
       back to the test bypass mux of the domain's reset synchronizer, and
       the flop is stitched into a chain of its domain.
     - The spare check of detailed placement, with
       ``tests/cases/spare_reset_tied.tcl`` (a spare reset from a tie, caught);
       the floorplan and scan check with
       ``tests/cases/floorplan_spare_bad.def``; the spare table
       (``scripts/spare_table.py``, with ``tests/cases/spare_flop_bad.def``);
       ``make netlist-reset`` and ``make scan-shift`` through all eight
       chains. On the release layout of commit f61af43 the spare table lists
       66 spare flip-flops (58 on ``core_clk``, 4 on ``lclk``, 4 on
       ``hclk``), each clocked, reset and stitched in its domain, the
       clock-tree check finds all 66 on the trees, the reset simulation
       finds no control output unknown, and the shift simulation passes
       every chain at its full length.
   * - RV-17
     - The 1.3 ECO routed its nets with every other net held as wiring, and
       the router keeps only the layout rules' spacing to such wiring. DRC,
       the router's own check and the frozen table cannot see a rule of
       wider spacing, so a metal-only change would break the clock rule
       unseen. The same gap let the 1.3 README claim doubled spacing on the
       clock nets.
     - moderate
     - Two non-default rules, ``clock_trunk`` (met3 and met4 at 0.6 um width
       and 0.6 um spacing) and ``clock_branch`` (0.6 um spacing), are given
       to every clock net above the leaves at global routing
       (``flow/clock_plan.tcl``, proc ``assign_clock_rules``). An own check,
       ``scripts/clock_rule_check.py``, reads the final DEF or an ECO's DEF
       and fails on a net without its rule or a wire nearer than the rule's
       spacing. The metal-only ECO stages (``make eco``, ``eco.mk``) route
       with each held rule net drawn wider by the rule's extra spacing.
       While checking, the release 1.2 and 1.3 DEF was found to carry the
       tree builder's own rule ``CTS_NDR_0`` (met3 spacing 0.705 um, met4
       1.24 um) on 44 of the 331 nets above the leaves, and no rule on the
       other 287, so the 1.3 README's sentence was not supported.
     - ``make clock-rule`` on the release layout; ``make
       clock-rule-selftest`` on the two hand-written DEFs in
       ``tests/cases/``; ``make eco`` and ``make eco-selftest`` (run record
       Metal-only ECO under the clock rule: 49 places closer than 0.6 um
       with the clock nets at their real width, none when drawn wider). On
       the release layout of commit f61af43 ``make clock-rule`` checked 474
       nets above the leaves and found no wire closer than 0.600 um.
   * - RV-18
     - The flow puts ``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1`` ahead of
       early SRAM gates, which arrive up to 0.39 ns before their registers
       at ss on routed wires. A rule of clock buffers and inverters alone
       forbids them, and without them an SRAM pin near 2.27 ns against
       registers at 2.44 to 2.83 ns leaves about 0.56 ns of the 0.6 ns skew
       target, with no reserve. The delay cells are also slower to rise than
       to fall, so they shift the duty cycle.
     - moderate
     - The clock delay cells (``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``,
       ``clkdlybuf4s25_1``, ``clkdlybuf4s50_1``) and ``clkbuf_2`` are stages
       of the plan. They land branches, small gates, leaves and the 18 SRAM
       gates on the latest arrival, with up to three in a row ahead of an
       SRAM gate. The clock-tree check lists every tree cell by kind and
       fails on any cell that is not a clock buffer, inverter, delay cell,
       clock gate or forwarding cell, and the slew and duty-cycle checks
       measure the delay cells with the rest.
     - ``make clock-tree`` (cell table, self-test
       ``tests/cases/clock_tree_general_buffer.tcl``); ``make clock-slew``;
       ``make duty-cycle``. On the release layout of commit f61af43 at ss
       the 968 tree cells are all clock cells, among them 86
       ``clkdlybuf4s15_1``, 4 ``clkdlybuf4s18_1``, 10 ``clkdlybuf4s25_1``
       and 7 ``clkdlybuf4s50_1``, with a ``core_clk`` skew of 0.449 ns and
       insertion of 2.897 ns. The worst clock-path slew is 0.208 ns against
       0.22 ns at ss.
   * - RV-19
     - The kit's clock buffers are hardly more symmetric than general
       buffers, so eight stages of one polarity still lengthen the high
       phase by about 0.13 to 0.25 ns at ss, and no constraint modelled the
       duty cycle at the clock pins. The half-cycle row of the budget used a
       0.55 ns macro delay from the first derate, where the 2.49 derate gives
       about 1.1 ns.
     - moderate
     - The root, the centre stages, the spines and the trunk are pairs of
       ``clkinv_4`` followed by ``clkinv_16``, which cancel the rise and
       fall difference. The block requires 45% to 55% duty cycle at the
       ``core_clk`` and ``lclk`` pins, derived from the half-cycle slack of
       the SRAM reads with the late falling edge as the worst case. In the
       functional constraints, paths between opposite edges carry
       0.36 + 0.6 = 0.96 ns (``core_clk``) and 0.384 + 0.64 = 1.024 ns
       (``lclk``) of setup uncertainty, and 0.05 ns plus the same allowance
       of hold uncertainty. The specification's SRAM read budget uses the
       2.49 macro derate, about 1.1 ns of macro time.
     - Sign-off's timing of the functional mode, whose worst SRAM read keeps
       +1.105 ns at ss with the opposite-edge uncertainty in the whole
       sign-off run of commit f61af43; ``make duty-cycle`` (the
       distortion at every SRAM clock pin and ``tx_fclk`` port at ss and ff
       within 0.25 ns). The design has no register on a falling edge. On the
       release layout of commit f61af43 the trees hold 37 ``clkinv_4`` and
       37 ``clkinv_16``, and the worst distortion is -0.146 ns at an SRAM
       clock pin and -0.101 ns at a ``tx_fclk`` port at ss (-0.031 and
       -0.030 ns at ff).

Review of the release 3.0 plan
------------------------------

Release 3.0 adds ``osm_top_64``, the 64-flow derivative of the block in its
own outline, beside ``osm_top``, from the same RTL, testbench, clocks, modes,
macros and pin order. The plan was reviewed by reading, for faults in
ordinary operation, at limits, errors and mode changes, and against the
budgets. The die area goal of 7.2 mm2, the 2.40 mm2 of macros, about 200 pins
on the south edge, the macro rows (about 3,428 um in a core about 3,720 um
wide) and the clock-path limit of 0.22 ns were worked through again and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-20
     - At 64 flows with P = 64, flows 0 to 62 enabled, one at count 2 and
       the rest at 1, a flow enabled with minimum 1 could rise only from P
       less the sum of the counts, which is 0, so it would never send. A
       minimum of 2 written at P = 64 makes the minima add up to 65. The
       plan's paragraph on rate control stated an older rule than the
       specification.
     - serious (plan text)
     - None in the design. The specified rule already prevents both cases:
       an increase above the minimum comes only from P less the demand (the
       larger of count and minimum over the enabled flows), flows above
       their minimum are cut by up to two a period while the demand exceeds
       P, and a ``PERIOD``, ``LIMITS`` or enabling ``CTRL`` write that makes
       the enabled minima exceed P gets ERROR. The plan now states this rule.
       At 64 flows P = 64 equals ``NUM_FLOWS``, so all flows at minimum 1
       fill the line exactly.
     - The same bench at 64 flows, configuration ``osm_top_64``: run
       ``sweep_fabric`` (checks ``period_rules``, ``period_below_minima``,
       ``limits_minima_sum``), run ``overload`` (``dr2_sum``,
       ``dr2_due_dropped``, ``period_shrink_applied``) and run
       ``period_shrink`` (``case2_period_applied``,
       ``case2_new_flow_starts``, ``case2_new_flow_every_period``). All
       three runs pass in the sign-off of the release 3.0 layout (run record
       Release 3.0 sign-off of osm_top_64). The bench has no check of its
       own for an enabling ``CTRL`` write that makes the minima exceed P.
   * - RV-21
     - Counts computed against P = 128 that fall due in a period of 64 drop
       half of the announced containers, and an unsigned headroom of 64 less
       128 grants increases. The plan described a change of P that takes
       effect at once.
     - serious (plan text)
     - None in the design. A ``PERIOD`` write below the enabled minima gets
       ERROR, a new P is taken at a period boundary only once the counts fit
       it, and the headroom is computed signed and never negative
       (specification, section Rate control and pacing). The plan now
       states this.
     - Runs ``period_shrink`` and ``overload`` of the bench at 64 flows
       (``case2_period_applied``, ``period_shrink_applied``,
       ``dr2_due_dropped``). Both pass in the sign-off of the release 3.0
       layout.
   * - RV-22
     - A slot is 51.2 core cycles and a container 48 words, so the core may
       lose at most three cycles between containers. A pipeline stage added
       there to close timing of the 64-way arbiter or the head lookup makes
       a container take 52 cycles. The core then falls 0.8 cycles behind in
       each slot, and the lanes send an idle container about once in 64
       slots: a payload of about 98.4% against 99.5%.
     - moderate
     - The loss of at most three cycles between containers stands beside
       the two fixed latencies as a bound that every timing fix must keep,
       with the workload run's payload as its check. The trial at 64 flows
       closed timing without an RTL change (+0.27 ns at placement, +0.59 ns
       routed, run record Trial at 64 flows), so the gap is as in
       ``osm_top``.
     - The payload figure ``bench_payload_pct`` of the workload run at 64
       flows against the goal of at least 99.5% in the limits of
       ``osm_top_64``. The run prints a payload of 100.000% at 64 flows,
       but it misses on its pacer vectors (below), and sign-off takes the
       goal's figure only from a passing run, so the goal stays a listed
       miss in tb/pending. ``osm_top`` measures 100% (release 2.0).
   * - RV-23
     - The macro stack takes about 1,053 um (two rows of about 446 um, the
       channel and the corridor), so a core 1,860 um high leaves a band of
       about 805 um. A band deepened in proportion to 54% more cell area
       would need over 1,000 um, and the stack would no longer fit the
       outline.
     - moderate
     - The band's depth is the core height less the stack, rounded down to
       50 um: 1,863.2 less 1,054.9 um gives 800 um, with a north corridor
       of 108.3 um (specification, section Floorplan). The band grows in
       width and in density, from 17.5% of its area in ``osm_top`` to 22.5%
       at detailed placement.
     - The floorplan and scan check and the own utilization check of
       ``osm_top_64``. On the placed DEF of the trial at 64 flows the
       floorplan check passes (band 797.8 um deep, corridor 108.3 um, 200
       pins in the frozen order, 11,415 scan flops in the chains), and
       utilization is 44.19% placed and 44.90% on the first routed layout
       (run record Trial at 64 flows). On the final layout utilization is
       44.96% (run record Release 3.0 layout).
   * - RV-24
     - In release 2.0 the bench step with coverage and mutants took 529 s
       of CI's 1,044 s. The derivative's, on a design about 1.5 times
       larger, would add about 800 s, which running it beside ``osm_top``
       cannot hide.
     - moderate
     - CI gives the derivative a plain bench run without coverage and
       mutants, its synthesis, the flow through global placement, the early
       sign-off, the floorplan check and the equivalence proof. Its coverage
       and mutants run in ``make signoff``, and those of ``osm_top`` in CI
       judge the shared RTL and testbench.
     - CI's steps for ``osm_top_64`` (plain bench, synthesis, flow to
       placement, early sign-off, floorplan check, equivalence) run in a
       second group beside ``osm_top``'s. The derivative's coverage and
       mutants ran in its whole sign-off, where both stop on the workload
       run's listed miss (tb/pending).

The locked bench does not yet pass every run at 64 flows. The runs
``workload`` and ``pacer_spread`` fail there, because their pacer reference
vectors are made for 32 flows. The runs ``credits`` and ``line_stall`` fail on
a scenario check (cause: see ``tb/pending``). All four misses are listed in
``tb/pending``.
