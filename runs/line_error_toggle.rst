Line error toggle: failing tests on release 1.2
===============================================

``LINE_ERRORS`` counts the changes of a lane's ``error_toggle`` after a two-flop
synchronizer in the core, so each level of the toggle must last at least two
``core_clk`` cycles. In release 1.2 the toggle flips once for each error event, one a
cycle, so a strobe held high for three ``lclk`` cycles (two early strobes) gives a
level of 12.8 ns. With ``core_clk`` slower than ``lclk`` both changes can fall between
two core edges and the count loses them. The bench's clocks never show it, so three
tests were written before any change to the RTL.

Tests
-----

- ``tests/osm_toggle_checks.sv`` binds a rule check to ``osm_lane_tx``: every level of
  ``idle_toggle`` and ``error_toggle`` lasts at least two ``lclk`` cycles, counted from
  the release of the event reset. ``tests/osm_toggle_tb.sv`` drives the transmitter
  alone with strobes 2, 3, 4, 5 and 8 cycles wide, an underrun alone, early strobes at
  -2 to +2 cycles from an underrun, and a burst cut by the event reset, and compares
  each case's changes with the rule. ``scripts/toggle_checks.sh`` runs it and the
  bench's workload with the check bound.
- ``eco/line_errors_bench.patch`` adds to the bench copy's ``sweep_core`` run a
  stretch of 50 slots with ``core_clk`` at 20 ns, slots 79 ``lclk`` cycles apart so
  that the slow core stays ahead, and strobes held for three and two cycles in turn
  (25 pairs and 25 single early strobes). The bench works out the core phase at which
  each first change can land from its own clocks, requires pairs at ten or more of
  20 phases, and compares ``LINE_ERRORS`` with the early strobes that it drove.

Results on the release 1.2 RTL
------------------------------

Both fail. The rule check, ``scripts/toggle_checks.sh rtl build/toggle/check_12``
(exit 1, 1.8 s)::

    TOGGLE VIOLATION osm_toggle_tb.u_lane.u_check_error error_toggle at 1004.8 ns: level 0 lasted 1 lclk cycle, then 1
    TOGGLE BENCH ERROR strobe 5 cycles wide at 3399.4 ns: 4 changes, expected 3
    TOGGLE BENCH ERROR early strobe 2 wide at 0 cycles from an underrun at 13549.8 ns: 3 changes, expected 2
    toggle-checks: unit: idle_toggle 5 changes, error_toggle 43 changes in 1285 lclk cycles, 24 short levels: FAIL
    toggle-checks: workload: idle_toggle 64 changes, error_toggle 0 changes in 89972 lclk cycles, 0 short levels: pass

The workload has no error event, so there the check only sees ``idle_toggle``. The
end-to-end count, ``sweep_core`` of the patched bench on the 1.2 RTL, in the simulator
and in Verilator with sign-off's options::

    LINE_ERRORS at core_clk 20.0 ns: 57 of 75 early strobes counted, pairs at 20 and singles at 20 of 20 core phases
    BENCH ERROR 642050.0 ns [line_errors_slow_core] LINE_ERRORS reads 57 after 75 early strobes in 50 wide strobes
    BENCH FAIL

Of the 25 pairs, 9 were lost whole (36%), as the phase fraction (20 - 12.8) / 20
predicts. With the rule check bound to the same run, 25 levels were one cycle long.

Results on the patched RTL
--------------------------

``eco/lane_tx_error_toggle.patch`` gives the two flops of ``error_backlog`` a new
meaning (bit 0 a hold after a change, bit 1 one waiting event), so that the toggle
changes at most once in two cycles. On the patched copy (``make eco-toggle-checks``,
2.8 s)::

    toggle-checks: unit: idle_toggle 5 changes, error_toggle 38 changes in 1285 lclk cycles, 0 short levels: pass
    toggle-checks: workload: idle_toggle 64 changes, error_toggle 0 changes in 89973 lclk cycles, 0 short levels: pass
    toggle-checks: sweep_core: idle_toggle 10 changes, error_toggle 75 changes in 50080 lclk cycles, 0 short levels: pass

and in the bench's ``sweep_core``, in both simulators::

    LINE_ERRORS at core_clk 20.0 ns: 75 of 75 early strobes counted, pairs at 20 and singles at 20 of 20 core phases
    BENCH PASS

The transmitter's bench counts strobes up to four cycles wide in full; one 5 cycles
wide gives 3 changes for 4 events and one 8 cycles wide 5 for 7, as the specification
states. All twelve runs of the patched bench pass. The hold bit stuck at 0 reads 57 of
75, and the pending bit stuck at 0 reads 50 of 75; both fail the bench, and both fail
the transmitter's bench too.

Not covered
-----------

An early strobe that meets an underrun is reached only in the transmitter's own bench.
In the whole design an underrun at the slow core cannot be told from the ports, since
a cut idle container looks like a whole one, so the bench spreads its slots to avoid
underruns. The bench's twelve runs take about 50 s in Verilator, over the 40 s that
sign-off asks for; the new stretch adds 0.2 s to ``sweep_core``.
