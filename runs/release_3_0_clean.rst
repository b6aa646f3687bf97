Release 3.0 from clean clones: make signoff of both configurations
===================================================================

``make signoff`` builds a configuration from its RTL to GDS, runs the whole
sign-off on it and then the own checks and the SRAM path report. Each
configuration was run in a clean clone with an empty build folder, one after
the other, so that no two whole sign-offs shared the machine.

- ``osm_top`` at commit b61595c, with ``make signoff SIGNOFF_CONFIGS=osm_top``.
- ``osm_top_64`` at commit b417b35, which adds the clock rule repair to the
  derivative's flow (specification, section Clock routing rule), with ``make
  signoff SIGNOFF_CONFIGS=osm_top_64``. Its flow was built first in the same
  clone with ``make CONFIG=osm_top_64 -f flow/Makefile flow layout`` (10 min),
  beside ``osm_top``'s sign-off, so ``make signoff`` found every stage
  current and went on to the sign-off.

The commits between b61595c and b417b35 change ``osm_top``'s fill and
floorplan scripts only in form (the fill input by name, the supply rules in a
file of their own). A rebuild of ``osm_top``'s flow at b417b35 in a folder of
its own gave the same final DEF and netlist as release 2.0 (below).

osm_top
-------

``make signoff SIGNOFF_CONFIGS=osm_top`` ended with exit 0 in 55 min 12 s::

    PASS  bench        17 of 17 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 377 s
    PASS  slack        63 of 63 items passed, 522 s
    PASS  power        5 of 5 items passed, 754 s
    PASS  clocks       33 of 33 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1330 s
    PASS  gatesim      24 of 24 items passed, 2003 s
    PASS  mutants      2 of 2 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 2468 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 86 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=32295 ... wire_length_um=2.7544e+06 power_mw=69.974
      period_ns=12 setup_slack_ns=0.19911 hold_slack_ns=0.097904 timed_endpoints=59997 exceptions=36 ...
    SIGNOFF PASS osm_top: 30 passed; not applicable: lock, frozen, rebuilt, levels

That clone stood outside the project's folder, where sign-off finds no lock
to compare, so it judged the lock not applicable. ``signoff run
signoff/osm_top.toml --only lock`` in a second clone at the same commit, in
the project's folder, passed the lock's 3 items (SIGNOFF PARTIAL, as any
``--only`` run ends).

- Final DEF ``a0d89f519394b8e8ed0bcb3b3677a4a9`` and netlist
  ``27f16f7b7e0664d401df807c8bca305e``, the MD5 sums of release 2.0, in that
  clone and in the rebuild at b417b35 (``make -f flow/Makefile flow layout
  CONFIG_BUILD=build/r21_check``).
- Own checks: 16 passed, 0 listed misses, 0 failed. ``core_clk`` skew
  0.449 ns and insertion 2.897 ns at ss, ``lclk`` 0.355 and 2.193 ns; clock
  rule on 474 nets; clock slew passes at ss, tt and ff; utilization 45.36%.

The figures equal those of release 2.0 (run record Release 2.0).

Once the derivative's runs had ended, ``osm_top`` was signed off again at
commit 95506c5, which holds the clock rule repair and the reworded fill and
floorplan scripts, in a clean clone inside the project's folder. Its flow was
built first (``make -f flow/Makefile flow layout``, 6 min 39 s, the same DEF
``a0d89f51...`` and netlist ``27f16f7b...``), and ``make signoff
SIGNOFF_CONFIGS=osm_top`` then ended with exit 0 in 50 min 35 s::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        17 of 17 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 563 s
    PASS  power        5 of 5 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  gatesim      24 of 24 items passed, 2056 s
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2493 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels

with the same figures as above (``power_mw=69.974``, ``setup_slack_ns=0.19911``,
``hold_slack_ns=0.097904``) and the own checks 16 of 16.

osm_top_64
----------

The flow's clock rule repair found one signal net inside a rule's spacing on
the routed layout, ``u_pacer.count_next[56][12]``, and routed it again with
the 41 signal nets whose met2 to met4 wiring lay within 1 um of it, every
other net held::

    rule repair plan: route again u_pacer.count_next\[56\]\[12\]
    hold nets: 62082 nets held as 1258980 special shapes, 42 nets left to route
    eco route: global route on met1 to met3
    eco route: 0 router violations on ECO nets, 652 among held nets alone
    rule spacing: 42 ECO nets against 740 nets under a rule on met3 met4, 0 places closer than the rule: pass
    eco final: 0 router violations, 0 antenna violations

The first try, with the offending net alone, left a met3 via landing under
its minimum area beside ``clk_trunk_band_east`` through all 74 iterations of
the router: a held signal net 0.350 um to its left and 0.365 um above it,
and the trunk's wider drawing 0.385 um to its right, left it no room to
grow. With the neighbours routed again too, it finished clean. The final DEF
has the MD5 sum ``81258e645b43f2fdbc81d5290a63ea90`` in the clean clone and
in the working build alike.

``make signoff SIGNOFF_CONFIGS=osm_top_64`` ended with exit 0 in 76 min 3 s::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    OPEN  bench        13 of 17 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  slack        63 of 63 items passed, 971 s
    PASS  clocks       33 of 33 items passed, 1444 s
    PASS  lvs          11 of 11 items passed, 1779 s
    OPEN  gatesim      16 of 24 items passed, 2995 s
    PASS  drc          3 of 3 items passed, 3734 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 114 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=50831 die_area_um2=7.0208e+06 core_area_um2=6.9423e+06 cell_area_um2=7.2281e+05
      wire_length_um=4.1325e+06 period_ns=12 setup_slack_ns=0.20334 hold_slack_ns=0.10918
      timed_endpoints=89800 exceptions=36 excepted_endpoints=1140 ...
    SIGNOFF OPEN osm_top_64 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: frozen, rebuilt, levels

Every open item is a row of ``tb/pending``, all from the four runs of the
locked testbench that miss at 64 flows (run record Release 3.0 sign-off of
osm_top_64). The goal that passed is the die area, 7,020,753 um2 of at most
7,200,000; payload and power have no figure. Every check of the layout, the
timing and the decks passed; the router's check held the nets under a rule
to the LEF's spacing, as sign-off notes, which is why the own clock rule
check exists.

Worst slack on sign-off's extraction, in ns, unchanged by the repair from the
release 3.0 layout's run:

======= ========== ========== ========== ========== ========== ==========
Mode    Setup ss   Setup tt   Setup ff   Hold ss    Hold tt    Hold ff
======= ========== ========== ========== ========== ========== ==========
func    +0.203     +0.249     +0.247     +0.246     +0.215     +0.109
shift   +2.400     +7.280     +9.253     +0.492     +0.215     +0.109
capture +2.400     +7.280     +9.253     +0.492     +0.215     +0.109
======= ========== ========== ========== ========== ========== ==========

Sign-off measured ``core_clk`` skew 0.342 ns and latency 2.659 ns, and a port
skew of 0.174 ns. DRC found 0 violations (SRAMs as the kit's black boxes,
density not checked), LVS passed 11 of 11 items, and the router 0
violations.

Own checks: 14 passed, 2 listed misses, 0 failed.

- Clock rule: 740 nets above the leaves under their rule, 0 spacing
  violations, closest 0.600 um (to ``VDD``): pass, where the release 3.0
  layout had one wire at 0.520 um. The row of ``tests/pending_own.txt`` for
  it is removed.
- Clock trees at ss: ``core_clk`` skew 0.369 ns, insertion 3.019 ns over
  11,180 sinks; ``lclk`` 0.186 and 2.254 ns; ``tx_fclk`` spread 0.041 ns.
- Lanes within -0.196 to -0.099 ns at ss and -0.086 to -0.069 ns at ff.
- Clock slew (listed miss): 11 of 14,051 ``core_clk`` tree pins over
  0.22 ns at ss in each mode, worst 0.2277 ns at
  ``clk_spine_channel_east_1_0/A``; tt and ff pass. That net is driven by a
  ``clkinv_16``, the kit's largest clock inverter, over about 600 um to the
  next spine pair with three SRAM gate delay cells on its way.
- Buffer manager checks (listed miss): ``pacer_spread`` reaches none of its
  three same-flow bypass covers at 64 flows.
- Utilization 44.96%; scan shift through every chain of the final netlist;
  spare table 49 clusters, 637 cells, 98 spare flops; duty cycle within its
  bound; worst SRAM read +0.484 ns of setup at ss (``u_bufmgr.u_link_lo``,
  port 1).

Rate rules at their limit (RV-20, RV-21)
----------------------------------------

At 64 flows the smallest ``P`` equals ``NUM_FLOWS``, so 64 flows at minimum 1
fill the line exactly. From the bench logs of the derivative's ``make
signoff`` above (``build/osm_top_64/signoff/full/bench``), the runs that
reach each case at 64 flows:

======================== ============================================================ ===============
Case                     Run and what its log shows                                   Run verdict
======================== ============================================================ ===============
A full line              ``workload``: all 64 flows provisioned at a count of 1,      listed miss
                         P = 64, and periods whose counts add up to 64;               (pacer vectors)
                         ``pacer_spread``: flow 0 and 63 flows at 1 in a period of
                         64; ``line_stall``, ``overload`` and ``period_shrink``
                         also run periods whose counts add up to 64
A flow enabled on a      ``period_shrink``: flow 16 enabled with minimum 1 while the  pass
full line                counts fill P = 64 (``case2_new_flow_starts``,
                         ``case2_new_flow_every_period``)
The minima and P rules   ``sweep_fabric``: ``PERIOD`` writes of 63, 0 and 4097 and    pass
                         one below the enabled minima get ERROR (``period_rules``,
                         ``period_below_minima``), and a ``LIMITS`` write that makes
                         the minima exceed P gets ERROR (``limits_minima_sum``)
A shorter P in service   ``period_shrink``: sixteen flows whose counts add up to 127  pass
                         at P = 128, then P set to 64 and taken at a boundary
                         (``case2_period_applied``); ``overload``: the period cut to
                         64 under overload with no due container dropped
                         (``period_shrink_applied``, ``dr2_due_dropped``)
======================== ============================================================ ===============

No run enables the 64th flow with minimum 1 while the other 63 fill the line
with one of them at 2, the exact case of RV-20, and no ``CTRL`` write that
enables a flow is refused for pushing the enabled minima past P. Both stay
open items (README).

Release run of osm_top_64
-------------------------

``signoff run signoff/osm_top_64.toml --release -j 8 --out
build/osm_top_64/signoff/release`` in the same clone at b417b35, after its
``make signoff``, ran in 63 min 8 s with ``"release": true`` and nothing left
unrun. In a release run nothing may be open, so the rows of ``tb/pending``
no longer count::

    FAIL  bench        13 of 17 items passed, 202 s
    ERROR coverage     1 of 2 items passed, 192 s
    ERROR mutants      0 of 1 items passed, 1092 s
    ERROR power        0 of 1 items passed, 1173 s
    ERROR ir           0 of 1 items passed, 1173 s
    FAIL  gatesim      16 of 24 items passed, 3213 s
    PASS  drc          3 of 3 items passed, 3575 s
    ERROR goals        1 of 3 items passed, 0 s
    SIGNOFF FAIL osm_top_64 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: frozen, rebuilt, levels

The 24 checks that passed and the figures are those of ``make signoff``
above. The release bars fail on exactly the items that ``tb/pending`` lists,
so ``osm_top_64`` is not released as signed off.

Hand-off
--------

``make CONFIG=osm_top_64 handoff`` in the derivative's clone built the views
from its final database in 3 min 51 s (DEF, GDS, LEF abstract, Liberty at
ss, tt and ff for the functional and shift modes, netlists with and without
supplies, SPEF for each corner, and the stand-alone constraints of ``func``,
``shift`` and ``capture``), and the view check passed (``check_views:
PASS``). ``osm_top``'s views are release 2.0's, from the same database.

CI
--

``.ci/run`` in a clean clone at b417b35 with an empty home and
``SIGNOFF_JOBS=4``, beside the derivative's sign-off, passed its 24 steps in
1,256 s (``osm_top`` 17 steps, ``osm_top_64`` 7 steps in 380 s).
A second ``.ci/run`` in a clean clone at a1c0f38, whose commits after
b417b35 change only the records and documents, passed the same 24 steps in
934 s with the machine otherwise idle.
