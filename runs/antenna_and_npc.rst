Antenna repair and npc.2
========================

The first whole sign-off left two layout faults that the flow's own checks did
not see: antenna ratios over the limit on long met4 wires, and three npc.2
spacings beside ``and2_0`` cells. Both were mended in the flow, and the layout
was rebuilt from the same RTL plan with the period catch-up of the lane
transmitter and pacer (section Period catch-up of the specification).

Antennas
--------

Sign-off reads the routed DEF with the kit's LEFs and the SRAM views that give
each input a gate area of 0.06 um2. On the layout of commit cf58955 it found 9
nets and 12 pins over the limit, all on met4 side area:

================================================ ============ ============
Pin                                              Ratio        Limit
================================================ ============ ============
``u_pool.g_bank[5].u_sram.u_macro/csb1``         11,679.2     3,486.7
``u_pool.g_bank[5].u_sram.u_macro/csb0``, web0   6,464.4      3,486.7
``u_pool._693_/B1``                              3,508.0      3,130.3
``u_pool._633_/B1``                              3,428.9      3,130.3
5 more pool multiplexer and SRAM address pins    3,088 to     3,130 to
                                                 3,367        3,308
================================================ ============ ============

The router's check on the same database gave the SRAM chip select a met4
partial area ratio of 265 where sign-off gives 2,187, and passed every net, so
its own repair had nothing to do. Diodes cannot close a gap of this size: each
``diode_2`` adds about 174 to the limit, and the chip select was 8,200 over.
A wire into a pin is cut short instead. The flow now checks the routed DEF as
sign-off does (``scripts/antenna_pins.py``), drives each failing pin from a
``buf_8`` placed at the pin (``flow/antenna_eco.tcl``), routes the touched nets
again and checks the filled DEF, which must be clean.

On the old layout the repair took 12 buffers, moved no other cell and left 0
failing pins and 0 router violations, in 12 s. On the rebuilt layout the check
after detailed routing found one pin (``u_lane.word_index[4]`` scan data,
3,161.7 against 2,952.1), the repair added one buffer, and the final check and
sign-off's antenna check both pass.

npc.2
-----

The three markers of the first sign-off lay where ``and2_0`` abuts ``buf_1``,
``clkbuf_1`` and ``o21ai_0``. The cut of ``and2_0`` rises 0.16 um from its
left edge, so a neighbour whose cut meets the edge higher up leaves a notch of
0.16 um, under the 0.27 um that npc.2 asks. ``scripts/npc_pairs.py`` abuts
every pair of the masters that a DEF uses, in both mirrorings, and checks the
merged cut. On the old layout it found 54 failing abutments among 221 masters,
all but the 20 beside the padded ``conb_1`` involving ``and2_0``.
``and2_1`` has the same footprint and a plain rectangular cut, so synthesis and
repair now leave ``and2_0`` out. On the rebuilt layout the check passes (20
failing abutments, all beside ``conb_1``), and no ``and2_0`` is placed.

Results
-------

======================== ================= =====================
Item                     cf58955            rebuilt layout
======================== ================= =====================
antenna pins (sign-off)  12                 0
and2_0 cells             229                0
npc_pairs abutments      34 failing         0 failing
core_clk setup, ss       +0.94 ns           +0.86 ns
hold, ff                 +0.09 ns           +0.13 ns
utilization              44.97%             45.03%
======================== ================= =====================

Sign-off of the rebuilt layout
------------------------------

A partial sign-off at commit 7d1bea7 (every layout and logic check, the
function group left out while the testbench followed the RTL) failed only on
the pending rows that the fixes had emptied, which were then removed::

    PASS  lvs          11 of 11 items passed, 1567 s
    FAIL  drc          3 of 4 items passed, 2982 s
            fail pending/rule/npc.2: nothing fails under the pending row osm_top:drc:rule/npc.2: remove the row
    FAIL  antenna      1 of 2 items passed, 360 s
            fail pending/nets: nothing fails under the pending row osm_top:antenna:nets: remove the row
    FAIL  rtl          6 of 8 items passed, 675 s
            fail pending/registers: nothing fails under the pending row osm_top:rtl:registers: remove the row
    PASS  slack        42 of 42 items passed, 270 s
    figures: ... setup_slack_ns=0.19774 hold_slack_ns=0.12804 ...

The ``rtl`` check passed once the buffer manager and the ingress writer were
listed under ``[[retimed]]``. Its reader names the registers of arrays that
are indexed at run time by flat bit (``fifo_data[115]`` for synthesis's
``fifo_data[3][19]``) and merges some registers that synthesis keeps, so those
registers found no partner. The flow's equivalence check proves the netlist
equal to the RTL, and the registers' fan-out rests on the check's random runs.
