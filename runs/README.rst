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

Records:

- ``trial_synthesis.rst``: cell counts per unit and the choice of ``NUM_FLOWS``.
- ``trial_placement.rst``: the placed design at 32 flows, slack per clock and
  the pool read paths.
- ``first_routed.rst``: clock trees, routing and GDS, with the lane table and
  clock figures.
- ``first_signoff.rst``: the first whole sign-off run and what it left open.
