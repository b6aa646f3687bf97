Cuxhaven-OSM release 1.0
========================

Release 1.0 is the OSU mapper ``osm_top`` at ``NUM_FLOWS`` = 32, one flat
sky130 block with nine SRAM macros that runs at 83.3 MHz at ss 1.60 V 100 C.
It holds the RTL frozen at commit 32929e8 and the layout that the flow of
commit 7cb40d1 builds from it. The whole sign-off run at commit 2310948 ended
in SIGNOFF PASS in the functional and scan shift modes at ss, tt and ff, with
an empty pending list (run record Second whole sign-off).

Contents
--------

============= ===============================================================
Part          Contents
============= ===============================================================
RTL           25 SystemVerilog modules in ``rtl/``, one to a file, with the
              SRAMs, clock gates and synchronizers behind wrappers
Testbench     The self-checking top-level testbench in ``tb/`` with 11 runs,
              the workload run among them, the reference model and the
              Murphi models of the credit protocol and the buffer manager
Constraints   The functional and the scan shift mode in ``constraints/``
Flow          Synthesis, scan, floorplan, power grid, placement, clock trees,
              routing, antenna repair, fill and GDS, run by ``make``
Sign-off      The configuration and limits in ``signoff/``, and the own
              checks of ``make own-checks``
Views         Database, DEF, GDS, LEF, Liberty at ss, tt and ff, netlists,
              SPEF and stand-alone SDC, built by ``make handoff``
Documents     The specification, the interface document, the design review,
              the integration notes, the lane table and the run records
============= ===============================================================

Figures
-------

Timing is on extracted wires at ss 1.60 V 100 C with maximum RC and at ff
1.95 V -40 C with minimum RC. The sign-off figures are from the whole run at
commit 2310948. The clock, lane and outline figures are from the own checks of
the layout of commit 7cb40d1.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Required
     - Measured
   * - Setup and hold, both modes, ss, tt and ff
     - at least 0
     - func +0.200 ns setup (ss), +0.104 ns hold (ff), shift +2.382 ns
       setup (ss), +0.120 ns hold (ff), TNS 0
   * - ``core_clk`` tree at ss
     - skew 0.6 ns, insertion 3.5 ns
     - 0.443 ns, 2.782 ns
   * - ``lclk`` tree at ss
     - skew 0.5 ns, insertion 3.0 ns
     - 0.080 ns, 1.373 ns
   * - ``tx_fclk[3:0]`` against one another
     - within 1.5 ns
     - 0.034 ns (ss), 0.019 ns (ff)
   * - Lane data and control against ``tx_fclk``
     - within +-0.6 ns at ss and ff
     - -0.183 to -0.097 ns (ss), -0.082 to -0.069 ns (ff)
   * - Slot strobe to first lane word
     - at most 4 ``lclk`` cycles
     - 3 cycles, in every testbench run
   * - Payload in the workload run
     - at least 99.5%
     - 100.0%
   * - Outline and utilization
     - 2:1, 45%
     - 3,571 x 1,787 um die, 45.04%
   * - Size
     - about 37,000 cells
     - 36,748 standard cells in the routed design
   * - Static IR drop, 3 mW per SRAM
     - 3% per rail
     - 0.061% on ``VDD``, 0.060% on ``VSS`` (estimate)
   * - Coverage
     - 90% of lines and branches
     - lines 97.96%, branches 96.63%
   * - Mutants
     - 85% overall, 70% in control logic
     - 93.3% overall, 75% in control logic

Every figure that passes through an SRAM rests on the SRAMs' typical Liberty
view and is an estimate.

Open items
----------

None of these fails a sign-off check.

- At 32 flows the 5-bit ``cli_flow`` cannot carry a flow number at or above
  ``NUM_FLOWS``, so the drop of such a cell is never exercised.
- An announcement that falls into the slots cut by a period catch-up is lost.
- A flow flushed while it is enabled can give a late word the new credit. The
  teardown order of the interface document (disable, then flush) avoids it.
- No run produced back pressure, so one credit case is approximated.
- Seven mutants survive, each a change that no port sequence can show.
- Sign-off's DRC did not check density, and LVS treated the SRAMs as black
  boxes.

The integration notes, section Known limits, give these in more detail.
