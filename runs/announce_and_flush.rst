Announcements in cut periods and the flush of an enabled flow
==============================================================

Two weaknesses that were still open at commit bc88303 are closed by a rule
in the documents and a change in the RTL each.

Cause
-----

A period start that goes out late makes the pacer end its period early
(specification, section Period catch-up). The slots that are cut may hold the
idle slot that announces a flow's first count, or every container of a flow
that carries a new next count. The count pipeline still advanced at the end of
the cut period, so such a count was used in the next period without ever
having been announced.

A flush was accepted for an enabled flow, and also in the same write as an
enable. Credits could then be issued after the flush while words of the old
queue were still on their way, and an old word could take one of them.

Rules
-----

The end of a cut period no longer advances the count pipeline. The pacer
keeps ``P``, the current and next counts and the sums of the drop counter,
and discards the staged counts and the ``rc_period`` of the pass that ran in
the cut period. The next period repeats the cut period's counts and
announcements. The rule is in the specification, section Period catch-up,
and the sections Periods and counts, Announcements and What the rules
guarantee point to it. The interface, section Periods and counts, says the
same at the ports.

A ``CTRL`` write with flush set gets ERROR and changes nothing if the flow is
enabled or the write sets enable. You tear a flow down with a disable and a
separate flush, and may enable it again with a third write (interface,
sections Client bus and Registers, and specification, section ERROR rules).

Fix
---

``osm_pacer`` has one new register, ``period_cut``, which a late-start report
sets and the boundary clears. At the boundary of a cut period the count and
sum registers keep their values. A report loads ``period_next`` with
``period_cur``, and a pass that ends in a cut period does not load it, so the
boundary's own logic and its paths are unchanged.

``osm_regs`` refuses such a flush in its decode cycle, as it does a quota
above 768, and starts no share scan for it.

The reference model takes a late start in ``Scheduler.run_period`` and holds
the pipeline at the end of a cut period. Its ``CTRL`` check applies the flush
rule. The new tests cover both rules, and ``announcement_misses`` checks that
every count in use was announced in the last full period before it. That check
fails on the periods of ``tests/cases/announce_cut_lost.json``, which follow
the old behaviour::

    misses [(2, 1, 2, [])]

Results
-------

=============================================== ================== ==================
Run                                             Before (bc88303)   After
=============================================== ================== ==================
``make model-check``                            36 passed          43 passed
New tests on a copy of the model without the    not run            5 of 7 fail
rules
Pacer against the model, 28 periods with 9      fails at period 1  0 mismatches
late starts
Synthesis, cells                                31,571             31,704
Synthesis, registers                            7,587              7,588
Synthesis, ``osm_pacer`` cells                  11,276             11,483
Synthesis, ``osm_regs`` cells                   4,406              4,391
Synthesis, area (um2)                           2,750,566          2,750,468
Synthesis, estimated slack at 12.0 ns           +0.01 ns           +0.23 ns
Testbench (``--only lock,design,bench``)        16 of 16 passed    13 of 16 passed
=============================================== ================== ==================

Both syntheses were run in the same place from the same scripts. Units whose
RTL did not change moved by up to 29 cells between them, so the pacer's 207
extra cells are mostly a different mapping. The slack is synthesis' estimate
of the layout, not a timing sign-off.

The pacer comparison was a simulation of ``osm_pacer`` alone with a stand-in
for the rate pass, replayed through the model's pacer. Its late starts
included a report after the last slot of a period and two cut periods in a
row. The old pacer failed it at period 1, where ``P`` changed after the cut
period 0. The simulation is not kept in the repository.

The three testbench runs that fail stop at these first messages::

    BENCH ERROR 1217320.0 ns [dr1_count] flow 8 sent 0 containers in period 28, announced 1
    BENCH ERROR 1023311.4 ns [dr1_count] flow 0 sent 12 containers in period 24, announced 10
    BENCH ERROR 195301.8 ns [underrun_trial] write of 00040002 to 940 got ERROR, expected OKAY

In run ``credits`` period 27 was cut to 47 slots, and in run ``reprovision``
period 23 was cut to 57 slots. The following period sent the held counts,
while the testbench predicted the advanced ones, and its ``pacer_order``,
``announce_only_pending`` and ``dr6_walk_down`` checks fail on the same
periods. Run ``line_stall`` disables and flushes flows 20 to 23 in one write,
and enables and flushes flow 3 in one write (``gap_spanning_period``). Both
are now refused. Flows 20 to 23 therefore stay enabled, the ``LIMITS`` write
of flow 3 (``gap_setup``) is refused because the enabled minima would add up
to 68 with ``P`` at 64, and flow 3 stays at count 8. Every failure follows
from the two rules, and the testbench is to be brought to them.

Not checked
-----------

The testbench does not yet check either rule, so neither has been seen at the
ports beyond the failures above. Coverage, mutants, the netlist simulation,
equivalence and the layout were not run on this RTL. The Murphi credit model
still lets software flush an enabled flow. After a cut period the rate
controller's demand ``R`` comes from the discarded pass, which can shift the
cut-and-grow margin ``G`` for one pass but not the headroom ``H``.
