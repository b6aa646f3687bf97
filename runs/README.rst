Runs
====

Every run that decided something has a record in this folder. The table
gives the stage that each run reached and its main figures. Slack is at the
slow corner (ss, 1.60 V, 100 C) and is the worst over the functional clocks
that carry data (``core_clk``, ``lclk``, ``hclk``). Before the clock trees are
built the forwarded lane clocks are ideal, so the lane outputs are shown apart
in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area
     - Commit
   * - trial_synthesis, 64 flows
     - placement
     - -0.02
     - n/a
     - met
     - n/a
     - n/a
     - 48.5% utilization
     - RTL copy at 64 flows
   * - trial_synthesis, 32 flows
     - placement
     - +0.47
     - 0.00
     - met
     - n/a
     - n/a
     - 44.7% utilization
     - RTL copy at 32 flows
   * - trial_placement
     - detailed placement
     - +0.37
     - 0.00
     - +0.46
     - 0.092 (global placement)
     - n/a
     - 44.7% utilization
     - d6a7a65
   * - first_routed
     - routed, extracted
     - +0.94
     - 0.00
     - +0.09 (ff)
     - 0
     - 0 (router)
     - 44.97% utilization
     - cf58955
   * - first_signoff
     - whole sign-off
     - +0.17
     - 0.00
     - +0.11
     - 0
     - 3 (npc.2)
     - 44.97% utilization
     - b58270c
   * - antenna_and_npc
     - layout and logic sign-off
     - +0.86 (flow), +0.20 (sign-off)
     - 0.00
     - +0.13 (ff)
     - 0
     - 0
     - 45.03% utilization
     - 7d1bea7
   * - second_signoff
     - whole sign-off
     - +0.61 (flow), +0.20 (sign-off)
     - 0.00
     - +0.10 (ff)
     - 0
     - 0
     - 45.04% utilization
     - 2310948 (layout of 7cb40d1), SIGNOFF PASS
   * - closure
     - layout and sign-off groups with ``--only``
     - +0.46 (flow), +0.20 (sign-off)
     - 0.00
     - +0.11 (ff)
     - 0
     - 0 (DRC and LVS of the drawn pins on the earlier layout)
     - 45.02% utilization
     - f02598e
   * - release
     - whole sign-off, clean clone, and release run
     - +0.46 (flow), +0.20 (sign-off)
     - 0.00
     - +0.11 (ff)
     - 0
     - 0
     - 45.02% utilization
     - e4e8755, SIGNOFF PASS in both runs
   * - sram_derates, 1.0 layout
     - sign-off slack group and SRAM path report
     - +0.20 (sign-off); SRAM read +1.41
     - 0.00
     - +0.11 (ff)
     - n/a
     - n/a
     - 45.02% utilization
     - e4e8755 layout, constraints of c9db7b7
   * - release_1_1_layout, first global route
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 2 edges, 1 track
     - n/a
     - n/a
     - 1cdba4e
   * - release_1_1_layout
     - whole sign-off (make signoff)
     - +0.44 (flow), +0.18 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - 45.06% utilization
     - f6f72fe, SIGNOFF PASS
   * - release_1_1
     - whole sign-off, clean clone, and release run
     - +0.44 (flow), +0.18 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - 45.06% utilization
     - f785b6d, SIGNOFF PASS in both runs
   * - power_1_1 (power report of release 1.1)
     - report of the 1.1 sign-off's power group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 113.22 mW at tt
     - f785b6d, read at 465864b
   * - release_1_2_layout, trial 2 (gates placed by their pins)
     - detailed placement, stopped; then global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 12 pool gates up to 1,988 um from their pins
     - da95dca RTL, working tree
   * - release_1_2_layout
     - whole sign-off of the layout
     - +0.24 (flow), +0.19 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - 45.08% utilization, 67.32 mW
     - fd02790, all checks pass but record (recorded again)
   * - release_1_2
     - whole sign-off, clean clone, and release run
     - +0.24 (flow), +0.19 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - 45.08% utilization, 67.32 mW
     - 7c7fc94, SIGNOFF PASS in both runs
   * - line_error_toggle
     - rule check and end-to-end count
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57 of 75 counted on 1.2, 75 of 75 patched
     - b21ec4e (tests), 37859cc (patch)
   * - release_1_3_eco, first layout
     - ECO, sign-off without function and project
     - +0.19 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - electrical failed at the underrun's driver
     - 7b9f441
   * - release_1_3_eco
     - ECO, sign-off without the decks, recorded
     - +0.19 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0 (first layout)
     - 45.08% utilization, 67.33 mW, 20 nets rerouted
     - 4172722
   * - release_1_3
     - make signoff (both configurations), clean clone, and release run
     - +0.19 (sign-off)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - 45.08% utilization, 67.33 mW, 20 nets rerouted
     - 532c50b and bf8332f, SIGNOFF PASS in all three runs
   * - release_2_0_layout, first planned tree
     - tree stage, placement wires
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core_clk skew 0.93 ns, spine transition 0.60 ns
     - 9736700 (working tree)
   * - release_2_0_layout, trees held from repair
     - to GDS, own clock checks
     - +0.35 (flow)
     - 0.00
     - +0.12 (ff)
     - 0
     - 0
     - insertion 3.30 ns over the 3.2 ns target; 225 tree pins over 0.22 ns
     - working tree before 206fdef
   * - release_2_0_layout
     - whole sign-off of the layout
     - +0.58 (flow), +0.20 (sign-off)
     - 0.00
     - +0.10 (ff)
     - 0
     - 0
     - 45.36% utilization, 69.97 mW, core_clk skew 0.449 ns, insertion 2.897 ns
     - f61af43, all checks pass but record (recorded again)
   * - release_2_0
     - make signoff from a clean clone, release run and hand-off
     - +0.20 (sign-off)
     - 0.00
     - +0.10 (ff)
     - 0
     - 0
     - 45.36% utilization, 69.97 mW
     - 2b9ec04 and cf44e41, SIGNOFF PASS in both runs
   * - eco_clock_rule, default plan on the 2.0 layout
     - metal-only ECO to the final database, not timed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router check)
     - 6 nets rerouted, no cell changed; 49 places under the clock rule without the wider drawing, 0 with it
     - a00a062
   * - trial_64, placement (``osm_top_64``)
     - detailed placement
     - +0.27
     - 0.00
     - +0.54
     - n/a
     - n/a
     - 44.19% utilization, 56,760 cells and 637 spares
     - 9081dbb
   * - trial_64, first routed layout (``osm_top_64``)
     - routed, extracted
     - +0.59 (flow)
     - 0.00
     - +0.10 (ff)
     - n/a
     - 0 (router)
     - 44.90% utilization; core_clk insertion 3.407 ns over the 3.2 ns target
     - 9081dbb
   * - release_3_0_layout (``osm_top_64``)
     - routed, extracted
     - +0.48 (flow)
     - 0.00
     - +0.11 (ff)
     - 0
     - 0 (router)
     - 44.96% utilization; core_clk insertion 3.018 ns, skew 0.368 ns at ss; 15 tree pins over 0.22 ns by at most 0.0024 ns (flow extraction)
     - 6b58798
   * - release_3_0_signoff (``osm_top_64``)
     - whole sign-off
     - +0.203
     - 0.00
     - +0.109 (ff)
     - 0
     - 0
     - 23 checks pass, bench open on 4 listed runs; coverage, mutants, power, IR and goals need the workload run (listed)
     - 6b58798
   * - release_3_0_clean, ``osm_top``
     - make signoff, clean clone
     - +0.199 (sign-off)
     - 0.00
     - +0.098 (ff)
     - 0
     - 0
     - 45.36% utilization, 69.97 mW, release 2.0 DEF and netlist
     - b61595c (lock in a run of its own) and 95506c5, SIGNOFF PASS in both
   * - release_3_0_clean, ``osm_top_64`` with the clock rule repair
     - make signoff, clean clone
     - +0.203 (sign-off)
     - 0.00
     - +0.109 (ff)
     - 0
     - 0
     - 44.96% utilization; 42 nets rerouted by the repair, clock rule met; 11 tree pins over 0.22 ns (listed)
     - b417b35, SIGNOFF OPEN, every open item on ``tb/pending``; release run SIGNOFF FAIL on those items
   * - release_3_1 layouts (both), repaired RTL
     - routed, extracted, partial sign-off
     - +0.204 (``osm_top``), +0.196 (``osm_top_64``), sign-off
     - 0.00
     - +0.113, +0.106 (ff)
     - 0
     - 0
     - 45.23% and 44.89% utilization; first ``osm_top`` layout failed the electrical check on ``core_rst_n`` (port buffer removed by repair), fixed in the flow; clock slew at ss listed on both (9 and 52 pins)
     - 12f0a58 to 24904f2 (same DEFs)
   * - release_3_1_clean, ``osm_top``
     - make signoff, clean clone
     - +0.204 (sign-off)
     - 0.00
     - +0.113 (ff)
     - 0
     - 0
     - 45.23% utilization, 69.47 mW, 31 checks passed, own checks 16 passed and 1 listed (clock slew at ss)
     - 47b3d0e, SIGNOFF PASS in 48 min 50 s; release run at f30ef35 SIGNOFF PASS
   * - release_3_1_clean, ``osm_top_64``
     - make signoff, clean clone
     - +0.196 (sign-off)
     - 0.00
     - +0.102 (ff, removal)
     - 0
     - 0
     - 44.89% utilization; 24 checks passed, the open ones on ``tb/pending``; own checks 15 passed and 2 listed (clock slew at ss, 52 pins)
     - b601377, SIGNOFF OPEN in 57 min 8 s
   * - release_3_2 layouts (both), clock trees bounded by load
     - routed, extracted, partial sign-off
     - +0.199 (``osm_top``), +0.205 (``osm_top_64``), sign-off
     - 0.00
     - +0.112, +0.108 (ff)
     - 0
     - 0
     - 45.39% and 44.96% utilization; 29 and 48 twin drivers; worst clock-path transition 0.2015 and 0.2136 ns at ss, no tree pin over 0.22 ns
     - 4c5d4f6 to d7e21b3 (same DEFs)
   * - release_3_2_clean, ``osm_top``
     - make signoff, clean clone
     - +0.199 (sign-off)
     - 0.00
     - +0.112 (ff)
     - 0
     - 0
     - 45.39% utilization, 70.62 mW, 31 checks passed, own checks 17 passed, none listed
     - d7e21b3, SIGNOFF PASS and "signed off" in 34 min 45 s; release run at ec40344 SIGNOFF PASS
   * - release_3_2_clean, ``osm_top_64``
     - make signoff, clean clone
     - +0.205 (sign-off)
     - 0.00
     - +0.108 (ff, removal)
     - 0
     - 0
     - 44.96% utilization; 24 checks passed, the open ones on ``tb/pending``; own checks 16 passed and 1 listed (buffer manager covers of ``pacer_spread``)
     - d7e21b3, SIGNOFF OPEN in 36 min 1 s, not signed off

Records:

- ``release_3_2.rst``: the clock slew misses of release 3.1, the load bound
  of the clock plan, both new layouts, their partial and whole sign-offs and
  what stays open.
- ``release_3_1.rst``: the three RTL repairs and their tests, the
  testbench's power-up, both layouts of the repaired RTL, their partial and
  whole sign-offs, own checks and what stays open.
- ``trial_synthesis.rst``: cell counts per unit and the choice of ``NUM_FLOWS``.
- ``release_2_0_layout.rst``: the trials of the planned clock trees, the trees
  against release 1.3, congestion with the clock rule, the capture mode's
  paths and the whole sign-off of the release 2.0 layout.
- ``release_2_0.rst``: release 2.0's ``make signoff`` from a clean clone, its
  release run, hand-off views and CI.
- ``release_3_0_clean.rst``: ``make signoff`` of each configuration in a
  clean clone, the derivative's clock rule repair, its release run, hand-off
  views and CI.
- ``release_3_0_signoff.rst``: the whole sign-off of the derivative's layout,
  its timing by mode and corner, its own checks, and what the locked
  testbench leaves open at 64 flows.
- ``release_3_0_layout.rst``: the derivative's layout, its clock trees in
  three rounds against ``osm_top``, routing with the clock rule, its own
  checks, and the rebuild that shows ``osm_top`` unchanged.
- ``trial_placement.rst``: the placed design at 32 flows, slack per clock and
  the pool read paths.
- ``first_routed.rst``: clock trees, routing and GDS, with the lane table and
  clock figures.
- ``first_signoff.rst``: the first whole sign-off run and what it left open.
- ``antenna_and_npc.rst``: the antenna repair against the sign-off check, the
  cause of npc.2 and the layout sign-off of the rebuilt design.
- ``period_catch_up.rst``: the last RTL changes (period catch-up, hold after
  any gap, credits held during a flush) and the mutant survivors.
- ``second_signoff.rst``: the whole sign-off run at the frozen RTL.
- ``rtl_reading.rst``: why the rtl check found no partner for the ingress
  writer's registers, and the recoded arrays.
- ``announce_and_flush.rst``: the rules for announcements in cut periods and
  for the flush of an enabled flow, in the documents, the model and the RTL.
- ``back_pressure_and_mutants.rst``: the conditions that hold ``cli_ready``
  low, credit case 2, the run without ``fr_period`` and the mutant survivors.
- ``closure.rst``: the closure review C-1 to C-6, with the before-and-after
  table.
- ``release.rst``: the two whole runs of release 1.0 at commit e4e8755 and
  the rebuild of its database from a clean clone.
- ``sram_derates.rst``: the SRAM derates from the kit's standard cells, and the
  1.0 layout timed under them.
- ``release_1_1_layout.rst``: the overflow at global route and its cause, the
  spare and decap cells, and the whole sign-off of the release 1.1 layout.
- ``release_1_1.rst``: the two whole runs of release 1.1 at commit f785b6d,
  the rebuild of its database from a clean clone, and CI.
- ``power_1_1.rst``: the power report of release 1.1 by class, SRAM pin and
  unit, the enable rates of the workload and the expected saving of each
  clock gate, before any RTL change of release 1.2.
- ``release_1_2_layout.rst``: the RTL changes of release 1.2 with their
  reasons, the flow trials with the clock gates, the whole sign-off of the
  1.2 layout and its power against the estimate.
- ``release_1_2.rst``: the two whole runs of release 1.2 at commit 7c7fc94,
  the rebuild of its database from a clean clone, and CI.
- ``line_error_toggle.rst``: the rule check and the end-to-end count that
  show the release 1.2 toggle's short levels, failing before the patch and
  passing after it.
- ``release_1_3_eco.rst``: the ECO stage on the 1.2 layout, its first
  attempt's electrical miss and the buffer that mended it, the touched paths
  before and after, and the ECO configuration's sign-off.
- ``release_1_3.rst``: ``make signoff`` of both configurations and the
  release run of release 1.3 from a clean clone, the hand-off views of the
  ECO database, and CI.
- ``eco_clock_rule.rst``: the metal-only ECO's default plan on the release 2.0
  layout, with the clock nets of the routing session at their real width and
  drawn wider by the rule's extra spacing.
- ``trial_64.rst``: the 64-flow derivative ``osm_top_64`` synthesized, placed
  and routed from the frozen RTL: cells per unit against ``osm_top``, the
  outline from the placed count, the floorplan figures, placement timing, and
  why the RTL needs no change.
- ``signoff.csv``: the main figures, written by sign-off's ``--record`` (with
  ``--only`` it renews those groups' figures) and compared by its record
  check.
