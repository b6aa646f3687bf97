Release 1.3 sign-off
====================

Release 1.3 was signed off in a clean clone, with ``build/`` an empty folder.

make signoff
------------

``make signoff`` at commit 532c50b rebuilt the release 1.2 layout from the
frozen RTL and scripts, signed it off, applied the ECO to it and signed the
ECO off. It ended with exit 0 in 6,314 s.

- The rebuilt 1.2 DEF and synthesized netlist have the MD5 sums of the release
  1.2 record (``77b0fd7e2139ae9a747724bce462ba41`` and
  ``56f0eb8c5e2d3325855e44b45bd1ac39``).
- ``signoff run signoff/osm_top.toml``::

      SIGNOFF PASS osm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with ``record`` 20 of 20 and ``goals`` 3 of 3 (power 67.323 mW), DRC 3 of 3
  items in 2,655 s and LVS 11 of 11. The own checks passed 10 of 10, and the
  SRAM path report ran.
- The ECO stage then ran on the rebuilt database: 0 router violations on the
  ECO's nets, 0 router and antenna violations on the whole layout, 0 antenna
  pins in the own check, and the ECO netlist proved equal to the patched RTL.
  The ECO DEF (``96d217f7ae7a547ba3a6af480c70cd59``) and netlist
  (``2338a814be5a6f204fdf8d3098401c5e``) equal those of the working build at
  commit 4172722.
- ``signoff run signoff/osm_top_eco.toml``::

      SIGNOFF PASS osm_top-eco: 32 passed; not applicable: rebuilt, levels

  with ``frozen`` 17 of 17, ``goals`` 8 of 8 (no cell added, removed, moved or
  resized, 20 nets rerouted, power 67.325 mW), ``faults`` 1 of 1 (the 1.2 lane
  transmitter restored in the copy fails the bench), ``record`` 20 of 20, DRC
  3 of 3 in 2,340 s and LVS 11 of 11. The own checks on the ECO database passed
  13 of 13, the toggle rule on the patched RTL and on the ECO netlist among
  them.

The figures of both runs::

    osm_top:     synth_cells=31621 wire_length_um=2.7024e+06 power_mw=67.323 setup_slack_ns=0.19479 hold_slack_ns=0.121
    osm_top-eco: synth_cells=31751 wire_length_um=2.7044e+06 power_mw=67.325 setup_slack_ns=0.19479 hold_slack_ns=0.121

Release run
-----------

The clone was then brought to commit bf8332f, whose later commits add the
ECO stage's SPEF output, the ``eco-handoff`` target and documents; ``make
eco-layout`` ran only the three new SPEF sessions, and every other stage found
its inputs unchanged. ``signoff run signoff/osm_top_eco.toml --release -j 8
--out build/signoff/eco_release`` at that commit ended with exit 0 in
2,743 s::

    PASS  drc          3 of 3 items passed, 2547 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 184 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top-eco: 32 passed; not applicable: rebuilt, levels

Its report gives ``"release": true`` and nothing not run, with the same
figures as the run of ``make signoff``: power 67.325 mW, setup slack +0.195 ns,
hold +0.121 ns, lines 98.09% and branches 97.12%, mutants 93.3% and 75%,
20 nets rerouted and no cell added.

Hand-off views
--------------

``make eco-handoff`` in the same clone built the views from the ECO database
(DEF, GDS, LEF, netlists, SPEF and Liberty at ss, tt and ff for each mode,
stand-alone SDC) and their check passed (``check_views: PASS``). The lane arcs
of the views stay 0.08 ns pessimistic at ss, as in release 1.2.

CI
--

``.ci/run`` in a clean clone at commit bf8332f, with an empty home, passed 16
of 16 steps in 945 s; its bench step ran the ECO configuration on the patched
copy (lock, design, bench, coverage and mutants).
