LIMITS maximum at 4096: a test for the upper bound of the write check
=====================================================================

The register engine refuses a ``LIMITS`` write whose maximum count is above
4096 (interface document, section Per-flow registers; specification,
section ERROR rules). The testbench's ``sweep_fabric`` run wrote a maximum
of 4097 and expected ERROR, but wrote no maximum of exactly 4096, the
largest legal one. A write check that also refused 4096 (``limit_max >=
LIMIT_MAX`` for ``limit_max > LIMIT_MAX`` in the register engine) therefore
passed every test of CI. This record covers the test that now sees it, the
fault that sign-off plants for it, and the sign-off runs of both
configurations with the test in place. The RTL, the constraints and both
layouts are those of release 3.2.

Change (commit 46c21fb)
-----------------------

- ``sweep_fabric``, among its value rules: after the refused writes of flow
  10 and the check that an enabling ``CTRL`` write with minimum 0 is
  refused, a ``LIMITS`` write of minimum 1 and maximum 4096 must end with
  OKAY, and the register must then read ``0x10000001``
  (check ``limits_maximum_4096``). The run goes on as before with the
  write of minimum 1 and maximum 4.
- ``tests/cases/limits_maximum_4096_rejected.patch`` is that one-line fault.
  Both sign-off configurations plant it as the fault
  ``limits_maximum_4096_rejected`` and require the ``sweep_fabric`` run to
  fail.

The fault seen failing
----------------------

``signoff run signoff/osm_top.toml --only lock,design,faults`` in the
working tree at the change, before the commit (3 min 35 s), and again in the
whole sign-off below: the ``sweep_fabric`` run fails with the fault
planted::

    limits_maximum_4096_rejected | caught by bench:run/test=sweep_fabric,seed=5,
    verilator+rand+reset+2: BENCH FAIL, after: BENCH ERROR 266190.0 ns
    [limits_maximum_4096] write of 10000001 to 8a4 got ERROR, expected OKAY

Without the fault the bench passes all its runs (``--only
lock,design,bench``: 17 of 17 items, 68 s).

Sign-off of osm_top at 46c21fb
------------------------------

``make signoff SIGNOFF_CONFIGS=osm_top`` in a clean clone at 46c21fb, on a
machine with an empty build folder, rebuilt the flow from the RTL and ended
with exit 0 in 47 min 26 s. The final DEF has MD5
``1ffd218159fbea46fd00e66a5f8f4ce6`` and the final netlist
``3fcbf57817886719e27abfebfb505034``, those of release 3.2::

    PASS  bench        17 of 17 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  faults       5 of 5 items passed, 227 s
    SIGNOFF PASS osm_top: 31 passed; not applicable: frozen, rebuilt, levels
    17 passed, 0 listed misses, 0 failed
    make signoff: osm_top signed off

Every figure equals that of release 3.2: setup +0.199 ns and hold +0.112 ns
(worst over modes and corners), power 70.62 mW at tt, IR drop 0.0385%,
coverage 98.04% of lines and 97.14% of branches, mutants 28 of 30 (93.3%)
over all modules and 15 of 20 (75%) in control logic, with the same seven
survivors, and a payload of 100.0%.

Sign-off of osm_top_64 at 46c21fb
---------------------------------

``make signoff SIGNOFF_CONFIGS=osm_top_64`` in a clean clone at 46c21fb, run
after the one above on an empty build folder, rebuilt the derivative and
ended with exit 2 in 53 min 44 s. The final DEF has MD5
``85f2a36aad939cca1051e94ce89679bf`` and the final netlist
``4aa30a4388123afd36c04bb5ddef934c``, those of release 3.2. The
``sweep_fabric`` run passes at 64 flows with the new check, and the fault
fails it there too::

    OPEN  bench        13 of 17 items passed, 267 s
    PASS  faults       5 of 5 items passed, 246 s
    SIGNOFF OPEN osm_top_64 (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels
    16 passed, 1 listed misses, 0 failed
    make signoff: osm_top_64 not signed off: sign-off says SIGNOFF OPEN; 1 own
    checks are listed misses

The bench items that fail are the four runs that ``tb/pending`` lists
(``workload``, ``credits``, ``pacer_spread`` and ``line_stall``), and every
open check is on a row of ``tb/pending``, as in release 3.2. The listed own
miss is the buffer manager covers of ``pacer_spread``. Setup +0.205 ns and
hold +0.108 ns, as in release 3.2.

What stays open
---------------

- By reading the testbench: no other write rule is tried at its largest
  legal value either. ``PERIOD`` is written at 0, 63, 64, 100, 128 and 4097,
  never at 4096; the ``CTRL`` quotas accepted
  go up to 192 and only 769 is refused, never 768; the ``SHAPE`` targets
  accepted go up to 16 and only 769 is refused, never 768. The same kind of
  one-line fault at those three bounds would pass the bench. No test was
  added for them here, and no run has planted them.
- The open items of release 3.2 stand as they were (release notes, section
  Open items of release 3.2).

CI
--

CI in a clean clone with an empty home passed 28 of 28 steps at commit
46c21fb in 641 s and at commit a916b4d, which adds this record, in 774 s,
on a machine whose caches were empty.
