Cuxhaven-OSM integration notes
==============================

``osm_top`` is the OSU mapper of the chip. It takes 16-byte cells from the
client aggregator, keeps them in a pool of nine SRAM macros, and sends them to
the framer in 192-byte containers on four 8-bit lanes, each with its own
forwarded clock. The fabric provisions it through an AHB-Lite slave. The block
is one flat level in the sky130 high-density library, 3,571.44 by 1,787.04 um,
and every signal pin is on its south edge, facing the framer, the aggregator
and the fabric.

Release 2.0 is a full-layer revision of release 1.3, with the same function,
ports, floorplan and targets. Its clock trees are built from a plan of clock
cells only, the clock nets above the leaves route under a clock routing rule,
a third timing mode, ``capture``, times the capture cycle of scan test, the
SRAMs see no clock edge while the chains shift, and the spare flip-flops are
scan flip-flops on their domain's tree, reset and chain. Release 2.0 is signed
off by ``make signoff`` from a clean clone. The release run is recorded in
``runs/release_2_0.rst`` (run record Release 2.0 sign-off).

The block comes in two configurations of the same RTL. ``osm_top`` has 32
flows and is signed off at release 3.2. ``make signoff`` from a clean clone
at commit d7e21b3 ended in SIGNOFF PASS with 31 checks passed, and every own
check passed (run record Release 3.2), and so did the run at commit 46c21fb,
which adds a test of the ``LIMITS`` maximum to the bench (run record LIMITS
maximum at 4096). Release 3.1 was not signed off,
because its own clock slew check missed the limit at ss. ``osm_top_64`` has
64 flows in a larger outline, added in release 3.0, and is described under
The 64-flow derivative below. The rest of this guide describes ``osm_top``,
and what it says holds for both configurations unless that section says
otherwise.

The figures below are of the layout that the flow builds at commit 4c5d4f6,
unless a figure names another commit, and each names the run that made it:
sign-off of that layout, the flow's final reports, the own checks of ``make
own-checks``, or ``make handoff`` on the same database. Build the views that
you integrate with ``make handoff`` at the release commit. The release notes
say what changed from release 1.3 and how each release is rebuilt.

The behaviour at the ports and the registers is given in the interface
document. A ``CTRL`` write with flush gets ERROR while the flow is enabled or
when it sets enable, so your software must tear a flow down with a disable
and a separate flush (interface, section Registers). This guide covers what
you need to place, connect, time and power the block in the chip.

Views
-----

``make handoff`` builds every view from the checkout and writes it to
``build/handoff/``. It also writes the lane table again from the routed
design and runs the project's own check of the views.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - Routed database
     - ``osm_top.odb``
     - The routed and filled layout in the router's own database format,
       which OpenROAD cannot read
   * - DEF
     - ``osm_top.def``
     - The same layout, with the SRAMs as fixed instances
   * - GDS
     - ``osm_top.gds``
     - The layout with the SRAM layouts merged in, and every top-level pin
       shape also drawn on its metal (met2 for the signals, met5 for the
       supplies)
   * - LEF abstract
     - ``osm_top.lef``
     - The outline, the signal pins on met2 along the south edge in the
       frozen order, the supply pins on met5, and obstructions on met1 to
       met4 over the whole block
   * - Netlists
     - ``osm_top.v``, ``osm_top.pg.v``
     - The final netlist, and the same netlist with the supply pins
       ``VDD`` and ``VSS``
   * - SPEF
     - ``osm_top.ss.spef``, ``osm_top.tt.spef``, ``osm_top.ff.spef``
     - Extracted parasitics with maximum, nominal and minimum RC
   * - SDC
     - ``osm_top.func.sdc``, ``osm_top.shift.sdc``, ``osm_top.capture.sdc``
     - Stand-alone constraints for the functional, the scan shift and the
       scan capture mode. Every port budget is resolved to a number against
       a named reference register, chosen at ss. Read alone, each file times
       every port within 1 ps of the project's constraints at ss. The capture
       mode has no Liberty view, and its file names every register that
       launches a crossing, which makes it about 1.5 MB.
   * - Liberty
     - ``osm_top.func.ss.lib``, ``osm_top.func.tt.lib``,
       ``osm_top.func.ff.lib``, ``osm_top.shift.ss.lib``,
       ``osm_top.shift.tt.lib``, ``osm_top.shift.ff.lib``
     - A timing model for each mode and corner, each written in a session
       with only that corner loaded, from the mode's constraints without
       ``set_driving_cell``, so that your own drivers set the input
       transitions

The view check (``scripts/check_views.py``) holds the LEF pins, the netlist
ports and the Liberty pins to one set of ports, with the same directions and
bus ranges. It reads each mode's SDC file whole and alone, with its seven
clocks, and requires each Liberty view to have its mode's clocks and,
for every port with a budget, a setup and a hold arc at an input or a
clock-to-output arc at an output. The scan outputs are held at 0 in the
functional mode, so the functional views give them no arc.
``make handoff-selftest`` shows the check failing on the bad views in
``tests/cases/views_bad.*``. On the layout of commit 4c5d4f6 every view
passed it (``make handoff``).

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also times a few ports of each functional view, in a top
that only instantiates it, against the same ports of the routed design with
its SPEF. Both sessions set the budgets of the client bus and the AHB-Lite
port against the clock pin, because a view has no clock tree in which to find
a reference register. Their slacks are therefore not sign-off figures, and
the hold slacks of ``cli_data`` at every corner and of ``hwdata`` at ff are
negative there for that reason. The table gives some of the figures of
``make handoff`` on the layout of commit 4c5d4f6, in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Port
     - Figure
     - ss, design
     - ss, view
     - ff, design
     - ff, view
   * - ``cli_data[0]``
     - hold slack
     - -1.146
     - -1.146
     - -0.509
     - -0.509
   * - ``cli_ready``
     - late arrival
     - 4.165
     - 4.167
     - 1.471
     - 1.471
   * - ``hwdata[0]``
     - setup slack
     - 7.670
     - 7.670
     - 8.287
     - 8.287
   * - ``hrdata[0]``
     - early arrival
     - 2.247
     - 2.246
     - 0.764
     - 0.763
   * - ``fr_slot``
     - hold slack
     - 0.977
     - 0.977
     - 0.855
     - 0.855
   * - ``tx_ctl[3]``
     - late arrival
     - 3.084
     - 3.086
     - 1.133
     - 1.133
   * - ``tx_ctl[3]``
     - setup slack
     - 0.219
     - 0.017
     - 0.252
     - 0.173
   * - ``tx_ctl[3]``
     - hold slack
     - 0.289
     - 0.086
     - 0.440
     - 0.361

Every arc of the inputs, the client bus and the AHB-Lite port agrees within
6 ps. The lane outputs (``tx_data``, ``tx_ctl``) agree in arrival within
2 ps, but the view gives their setup and hold slacks about 0.20 ns lower at
ss, 0.12 ns at tt and 0.08 ns at ff. The lane flops and ``tx_fclk`` share the
clock path from the ``lclk`` pin to the lane's leaf buffer, and a view cannot
credit that shared path. The lane window at the pins is therefore given by the
lane table, not by the views. The shift views are checked for their pins and
arcs only, and the capture mode has no Liberty view.

Outline and pins
----------------

The die is 3,571.44 by 1,787.04 um, 2:1 with its long side south. The
standard-cell rows start 10.12 um inside the west and east edges and 5.44 um
inside the south and north edges, which gives a core of 3,551.2 by
1,776.16 um at 45.39% utilization (own utilization check of the layout of
commit 4c5d4f6, with the spare cells counted and decap, taps and fill left
out).

All 198 signal pins are on met2 on the south edge, in the frozen order west
to east. Each pin is a 0.14 by 0.49 um shape at the die edge. Within a bus
the bits run from bit 0 in the west upwards. Pin positions are snapped to the
met2 track grid, so a pitch of 10.0 um appears as 9.66 or 10.12 um.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Group
     - Pins, west to east
     - Pin centres (x, um)
     - Pitch (um)
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 20.01 to 190.21
     - 10.0
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[0:11]``, ``htrans[0:1]``,
       ``hwrite``, ``hsize[0:2]``, ``hwdata[0:31]``, ``hready``,
       ``hrdata[0:31]``, ``hreadyout``, ``hresp``
     - 260.13 to 900.45
     - 7.36
   * - Client bus
     - ``cli_valid``, ``cli_ready``, ``cli_data[0:31]``, ``cli_flow[0:4]``,
       ``cli_last``, ``cli_credit``, ``cli_credit_flow[0:4]``, ``core_clk``,
       ``core_rst_n``
     - 1,150.23 to 1,755.59
     - 12.88
   * - Lane 0
     - ``tx_data[0:3]``, ``tx_fclk[0]``, ``tx_data[4:7]``, ``tx_ctl[0]``
     - 2,900.07 to 2,949.75
     - 5.52
   * - Lane 1
     - ``tx_data[8:11]``, ``tx_fclk[1]``, ``tx_data[12:15]``, ``tx_ctl[1]``
     - 3,020.13 to 3,069.81
     - 5.52
   * - Lane 2
     - ``tx_data[16:19]``, ``tx_fclk[2]``, ``tx_data[20:23]``, ``tx_ctl[2]``
     - 3,140.19 to 3,189.87
     - 5.52
   * - Lane 3
     - ``tx_data[24:27]``, ``tx_fclk[3]``, ``tx_data[28:31]``, ``tx_ctl[3]``
     - 3,259.79 to 3,309.47
     - 5.52
   * - Line
     - ``lclk``, ``lrst_n``, ``fr_slot``, ``fr_period``
     - 3,419.87 to 3,452.99
     - 11.04

The positions are those of the routed DEF of commit 4c5d4f6, unchanged from
release 1.0, and the floorplan check of every landing holds the side, the
layer and the order. The supply pins are described under Power.

Clocks
------

The block has three clock inputs, asynchronous to one another, and drives
four forwarded clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 12 18 14 14

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Tree target
     - Skew, insertion at ss
     - Skew, insertion at ff
   * - ``core_clk``
     - chip PLL, 83.3 MHz
     - 12.0 ns
     - 0.36 ns
     - skew 0.6 ns, insertion 3.2 ns
     - 0.340, 2.814 ns
     - 0.150, 1.060 ns
   * - ``lclk``
     - framer, 78.125 MHz
     - 12.8 ns
     - 0.384 ns
     - skew 0.5 ns, insertion 2.7 ns
     - 0.399, 2.215 ns
     - 0.185, 0.862 ns
   * - ``hclk``
     - fabric, 50 MHz
     - 20.0 ns
     - 0.6 ns
     - none stated
     - 0.201, 1.095 ns
     - 0.064, 0.405 ns
   * - ``tx_fclk[3:0]``
     - generated in the block from ``lclk``
     - 12.8 ns
     - 0.384 ns
     - within 1.5 ns of one another
     - 0.028 ns apart
     - 0.009 ns apart

Hold uncertainty is 0.05 ns on every clock. The tree figures come from the
own clock tree check on extracted wires, with maximum RC at ss and minimum RC
at ff, and the ``tx_fclk`` spread from the own lane table (``make
own-checks``), both of the layout of commit 4c5d4f6. Skew and insertion count
every sink of a tree, the spare flip-flops and, for ``core_clk``, the 18 SRAM
clock pins among them. The specification sets the insertion targets 0.3 ns
under the 3.5 ns and 3.0 ns that the block must meet, so that a later change
can add a stage. In the sign-off run of the same layout the skew at the
port registers was 0.090 ns on ``core_clk``, 0.121 ns on ``lclk`` and
0.086 ns on ``hclk`` at ss, against sign-off's limits of 0.5, 0.5 and 0.6 ns.

The trees are built from a fixed plan (specification, section Clock trees),
not by the tree builder, and every tree cell is a clock cell of the kit. On
the layout of commit 4c5d4f6 the own clock tree check found 1,041 tree cells:
680 ``clkbuf_16``, 48 pairs of ``clkinv_4`` and ``clkinv_16``, 87 clock
gates, 92 clock delay cells, 77 ``clkbuf_2`` pads, 5 ``clkbuf_8`` lane and
framer leaves and the 4 ``clkbuf_4`` port buffers of ``tx_fclk``. Every clock
net above the leaves routes on met3 and met4 under a non-default rule. The
root nets, trunks and spines take ``clock_trunk`` (double width and spacing)
and the other nets ``clock_branch`` (double spacing). The own clock rule check
(``make clock-rule``) found all 527 of these nets under their rule and no
spacing violation. The closest other wire lay 0.600 um from a rule wire, and
the short taper segments at the pins keep the default width and spacing.

The constraints of every mode limit the transition on clock paths to 0.22 ns
at every corner, which keeps the clock pins within 0.15 ns at tt. The own
clock slew check (``make clock-slew``) reads the slew at every pin of every
tree on sign-off's extraction in func, shift and capture. On the layout of
commit 4c5d4f6 the worst pin was at 0.2015 ns at ss, 0.1238 ns at tt and
0.0945 ns at ff in each of the three modes. No pin of any tree exceeds the
limit, the 9,352 ``core_clk`` tree pins among them. Sign-off found 119 ps at
the clock pins at tt, against its limit of 150 ps.

``core_clk`` has 85 integrated clock gates (``sky130_fd_sc_hd__sdlclkp``) in
the RTL: one on each of the 18 SRAM ports, enabled by the port's select; one
on each of three register groups of the pacer and one on each flow's credit
state, enabled by the group's write condition; and the 32 word registers of
the FIFO between the core and the lanes. Synthesis added two more on ``hclk``
in the AHB-Lite slave. The test enable of every register gate is
``scan_en``, so every register clock runs while the chains shift. The 18 SRAM
gates instead close while ``scan_en`` is 1 (section Scan and test mode). In
the functional and capture modes every gate follows its enable, so each SRAM
port is clocked only in the cycles in which it is selected, which gives the
same accesses (specification, section Power). The block divides no clock.

The block requires a duty cycle of 45% to 55% at its ``core_clk`` and
``lclk`` pins. The SRAM macros give read data after the falling edge of their
clock, and the read must reach its register by the next rising edge, so a
falling edge that comes late takes time from that half cycle. The functional
constraints charge each path between opposite edges of ``core_clk`` or
``lclk`` with the 5% allowance on top of its uncertainty, which gives
0.96 ns of setup uncertainty on ``core_clk``, 1.024 ns on ``lclk``, and
0.05 ns plus the allowance for hold. A clock outside that range at the pins
is not covered by the block's sign-off.

Each ``tx_fclk[i]`` is ``lclk`` passed through a delay cell
(``clkdlybuf4s25_1``), a drive cell (``clkdlybuf4s15_2``) and a port buffer
(``clkbuf_4``). The lane's nine launch flops and its forwarding cells hang on
one leaf buffer (``clkbuf_8``) of the ``lclk`` tree, so data and forwarded
clock part only after that buffer. The constraints of all three modes declare
each one as a generated clock, ``tx_fclk0`` to ``tx_fclk3``, on its port with
a ratio of 1 to ``lclk``.

Lanes and forwarded clocks
--------------------------

Every lane word is launched by a rising edge of ``lclk``. At the pins, each of
the nine outputs of lane i (``tx_data[8i+7:8i]`` and ``tx_ctl[i]``) changes
within +-0.6 ns of the rising edge of ``tx_fclk[i]``, and the four forwarded
clocks lie within 1.5 ns of one another. The framer must capture each lane on
the falling edge of its own ``tx_fclk[i]``. Its setup and hold at that edge
are derived under Framer capture below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Required
     - ss, maximum RC
     - ff, minimum RC
   * - Lane data and control minus ``tx_fclk``, all lanes
     - -0.6 to +0.6 ns
     - -0.181 to -0.090 ns
     - -0.080 to -0.067 ns
   * - Spread of the four ``tx_fclk``
     - at most 1.5 ns
     - 0.028 ns
     - 0.009 ns
   * - Worst setup and hold slack of the lane outputs
     - at least 0
     - +0.197 ns, +0.259 ns
     - +0.245 ns, +0.432 ns

The first two rows come from the own lane table, which lists every lane at
both corners (``doc/lane_table.rst``), and the last from the flow's final
timing, both of the layout of commit 4c5d4f6. The negative offsets mean that
the data changes slightly before its clock edge at the pins. In sign-off's
slack group on the same layout the worst functional setup of the block is a
lane output (``tx_ctl[2]``, +0.199 ns at ss).

The window holds at the block's pins only. Skew between a lane's ten wires on
the way to the framer adds to it, so route each lane as one matched group. The
window applies in the functional mode. In scan shift and capture the lane
outputs are ordinary outputs of ``lclk`` (section Port budgets).

Framer capture
~~~~~~~~~~~~~~

The framer samples each lane on the falling edge of its ``tx_fclk[i]``, so
its margins depend on where that edge falls. The constraints time the lane
outputs against the rising edge, with the window of +-0.6 ns less 0.384 ns of
setup and 0.05 ns of hold uncertainty, so sign-off holds each lane's data to
leave the pins between 0.55 ns before and 0.216 ns after the rising edge of
its ``tx_fclk``. ``lclk`` has a period of 12.8 ns and a duty cycle of 45%
to 55% at the block's pin (section Clocks). Between the ``lclk`` pin and each
``tx_fclk`` port the tree changes the high phase by the distortion that
``make duty-cycle`` measures, D, the high phase at the port less half the
period for a clock of 50% at the ``lclk`` pin. The earliest falling edge then
comes 0.45 x 12.8 + D = 5.76 + D ns after the rising edge, and the latest data
leaves 0.216 ns after it, so the setup margin is 5.544 + D ns. The latest
falling edge comes 0.55 x 12.8 + D = 7.04 + D ns after the rising edge, and
the next word changes 0.55 ns before the next rising edge, at 12.25 ns, so the
hold margin is 5.21 - D ns. The check gives one figure of D for each port and
corner, and the table uses it for both edges.

D comes from ``make duty-cycle`` on the layout of commit 4c5d4f6, with
extracted wires, maximum RC at ss and minimum RC at ff. Times are in ns after
the rising edge of ``tx_fclk[i]`` at its pin. D counts from an ideal edge at
the ``lclk`` port, so it includes the part that the constraints' input driver
takes from the high phase (0.012 ns at ss, 0.005 ns at ff). That part makes
the setup margins that much smaller, and the hold margins that much larger,
than the tree alone would give.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Lane
     - Corner
     - D
     - Earliest fall
     - Setup margin
     - Latest fall
     - Hold margin
   * - 0
     - ss
     - -0.088
     - 5.672
     - 5.456
     - 6.952
     - 5.298
   * - 1
     - ss
     - -0.087
     - 5.673
     - 5.457
     - 6.953
     - 5.297
   * - 2
     - ss
     - -0.091
     - 5.669
     - 5.453
     - 6.949
     - 5.301
   * - 3
     - ss
     - -0.091
     - 5.669
     - 5.453
     - 6.949
     - 5.301
   * - 0
     - ff
     - -0.024
     - 5.736
     - 5.520
     - 7.016
     - 5.234
   * - 1
     - ff
     - -0.024
     - 5.736
     - 5.520
     - 7.016
     - 5.234
   * - 2
     - ff
     - -0.026
     - 5.734
     - 5.518
     - 7.014
     - 5.236
   * - 3
     - ff
     - -0.026
     - 5.734
     - 5.518
     - 7.014
     - 5.236

The figures are at the block's pins. Skew between a lane's data and its
``tx_fclk`` on the way to the framer, and the framer's own setup and hold
times, come out of these margins.

The framer's strobes ``fr_slot`` and ``fr_period`` are captured in plain
flip-flops on a leaf of their own beside the ``lclk`` pin. If ``fr_slot`` is
sampled high at rising edge k of ``lclk``, word 0 of the slot's container is
launched by edge k + 3, within the specification's limit of 4 cycles.

A period-start container that goes out late makes the block end that period
early, so that the next period starts with ``fr_period`` again. The end of
such a cut period holds the counts, and the next period announces them again,
so no count is used before a full period has announced it (specification,
section Period catch-up).

Port budgets
------------

The budgets of the client bus and the AHB-Lite port are counted from the mean
arrival of the clock at the block's registers, not from the clock pin. The
framer inputs are counted from ``lclk`` at its pin, and the lanes from their
own ``tx_fclk`` at the pins. A maximum input delay is the time that your logic
and wires take after the reference edge, and a maximum output delay is the
time that the block leaves to them before the next edge.

In the functional mode the budgets are these:

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - Ports
     - Clock
     - Input delay max, min
     - Output delay max, min
     - Reference
   * - ``cli_valid``, ``cli_data``, ``cli_flow``, ``cli_last``
     - ``core_clk``
     - 4.8, 0.0 ns
     -
     - mean register arrival
   * - ``cli_ready``, ``cli_credit``, ``cli_credit_flow``
     - ``core_clk``
     -
     - 5.4, 0.0 ns
     - mean register arrival
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 11.0, 0.0 ns
     -
     - mean register arrival
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 11.0, 0.0 ns
     - mean register arrival
   * - ``fr_slot``, ``fr_period``
     - ``lclk``
     - 6.0, 1.0 ns
     -
     - ``lclk`` pin
   * - ``tx_data[8i+7:8i]``, ``tx_ctl[i]``
     - ``tx_fclk[i]``
     -
     - -0.6, +0.6 ns, same edge
     - ``tx_fclk[i]`` pin
   * - ``scan_out[7:0]``
     - chain clock
     -
     - 0.0, 0.0 ns
     - held at 0 by ``scan_en``

In the functional mode the reset inputs have no budget to a clock. Their
assertion is bounded to 12.0 ns inside the block, and their release passes a
synchronizer. ``test_mode``, ``scan_en`` and ``scan_in`` must be held at 0.

In the scan shift and capture modes every clock runs at 50 ns with 1.5 ns of
setup uncertainty. Every data port, the scan ports included, has 10.0 ns of
maximum input or output delay and 0.0 ns of minimum against the mean register
arrival of its domain's clock. The domains are ``core_clk`` for the client bus
and chains 0 to 5, ``lclk`` for the framer inputs, the lanes and chain 6, and
``hclk`` for the AHB-Lite port and chain 7. In capture each reset input has
the same budget against its own domain's clock (``core_rst_n`` on
``core_clk``, ``lrst_n`` on ``lclk``, ``hresetn`` on ``hclk``), because
``test_mode`` takes it past the synchronizer. In shift the resets are held
high.

In all three modes the constraints drive every input from a
``sky130_fd_sc_hd__buf_4``, load every output with 10 fF, limit transitions
to 1.5 ns and limit the transition on clock paths to 0.22 ns.

The mean register arrivals below are the late arrivals, with derates, in the
flow's final clock reports of the layout of commit 4c5d4f6. The stand-alone
constraints of the hand-off set each budget against a named reference
register, so a timer takes that register's arrival at each corner.

========== ======== ========
Clock      ss       ff
========== ======== ========
core_clk   2.637 ns 0.983 ns
lclk       2.034 ns 0.785 ns
hclk       1.024 ns 0.390 ns
========== ======== ========

At ss, for example, a client input may change no earlier than 2.637 ns after
the ``core_clk`` edge at the pin, and must arrive no later than
2.637 + 4.8 = 7.437 ns after it.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Any reset may be asserted at any
time, alone or with the others, and every reset must stay low for at least
100 ns. A reset ends at the second rising edge of its domain's clock after the
input rises, and the first transfer on that domain's port may be sampled at
the third.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - ``core_clk``
     - Clears all provisioning, the descriptor memory, the pool, all
       credits, counts, counters and the period index, and both sides of the
       FIFO to the lanes. The lanes go on sending line idle containers.
       ``cli_ready`` stays low and core registers answer ERROR until the core
       has initialized, at most 2,000 ``core_clk`` cycles after the release.
       ``STATUS.core_reset_seen`` is set, and software must provision again.
   * - ``lrst_n``
     - ``lclk``
     - Drives ``tx_data`` and ``tx_ctl`` low while asserted, and ``tx_fclk``
       keeps running. Both sides of the FIFO are cleared and the core stalls.
       The container being written is lost and its cells return to the free
       list. After the release the lanes send line idle containers until a
       whole container reaches the FIFO's head. Provisioning, pool and counts
       are kept. The first ``fr_slot`` may come at the third rising edge of
       ``lclk`` after the release.
   * - ``hresetn``
     - ``hclk``
     - Resets the AHB-Lite slave, which holds ``hreadyout`` at 1 and
       ``hresp`` at 0. An access in flight is abandoned. A write may or may
       not take effect, and it is never repeated. Core state is kept. The
       master must not start an address phase before the third rising edge
       of ``hclk`` after the release.

The minimum of 100 ns is at least four cycles of every clock. It covers the
synchronizers of the slowest clock that must see another domain's reset and
those of the domain that leaves reset. The full rules are in the interface
document, section Clocks and resets.

Scan and test mode
------------------

Scan is full scan with muxed-D flip-flops in eight chains, none of which
crosses a clock domain. All 7,588 functional registers and the 72 spare
flip-flops are on a chain, 7,660 flip-flops in all. The counts are those that
the flow stitched in the layout of commit 4c5d4f6.

===== ========== =========== =============
Chain Clock      Flip-flops  Of them spare
===== ========== =========== =============
0     core_clk   1,234       12
1     core_clk   1,235       9
2     core_clk   1,234       13
3     core_clk   1,235       8
4     core_clk   1,234       11
5     core_clk   1,235       11
6     lclk       160         4
7     hclk       93          4
===== ========== =========== =============

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``core_rst_n``,
``lrst_n`` and ``hresetn`` high, and run ``core_clk``, ``lclk`` and ``hclk``
at 20 MHz. With ``test_mode`` at 1 the reset synchronizers are bypassed, so
the tester controls the resets directly. Each chain enters at ``scan_in[k]``
and leaves at ``scan_out[k]``. Each scan output is gated with ``scan_en``, so
it stays at 0 in the functional mode. In the functional mode, tie
``test_mode`` and ``scan_en`` low.

While ``scan_en`` is 1 the register clock gates pass every edge, and the 18
SRAM port gates stay closed with the chip selects inactive, so the macros see
no clock edge and no access while the chains shift. The own scan shift
simulation of the final netlist (``make scan-shift``) shifts through every
chain and counts the edges at the macros' clock pins, which must be none. On
the layout of commit 4c5d4f6 it shifted every chain at its full length in
2,486 cycles and found no SRAM clock edge and no chip select.

To capture a pattern after the chains are loaded:

1. Keep ``test_mode`` at 1 and set ``scan_en`` to 0.
2. Pulse exactly one of ``core_clk``, ``lclk`` and ``hclk`` once, and hold the
   other two low. At ss the ``hclk`` flip-flops see the edge 0.89 to 1.10 ns
   after the pin, the ``lclk`` flip-flops 1.82 to 2.22 ns and the ``core_clk``
   flip-flops 2.47 to 2.81 ns after it (flow's final clock report of the
   layout of commit 4c5d4f6). Two domains captured on one edge would
   therefore break hold at the first stage of the synchronizers between them.
   The capture constraints bound each crossing from the launching domain's
   registers by a maximum delay of 12 ns and check no hold on it, for this
   reason.
3. Set ``scan_en`` to 1 and shift the result out while the next pattern
   shifts in.

The tester holds ``core_rst_n``, ``lrst_n`` and ``hresetn`` itself, because
``test_mode`` takes them past the synchronizers straight to the flip-flops.
Change a reset, like every other input, at most 10 ns after the start of a
50 ns tester cycle, where the clocks rise, and hold it to the end of the
cycle. The capture constraints (``osm_top.capture.sdc``) time each reset port
from its own domain's clock over the whole tester cycle, with recovery and
removal at every flip-flop that it reaches. A reset that reaches another
domain (both sides of the FIFO, the lane's event flip-flops, the core-ready
and line-ready status) changes in a cycle that pulses its own domain, and the
other domain first samples it in its own capture cycle, a tester cycle later,
so it is not bounded as a crossing.

In the sign-off run of the layout of commit 4c5d4f6, sign-off's timing
found the capture mode with a worst setup slack of +2.160 ns at ss (a bounded
crossing from ``u_lane.late_slots`` on ``lclk`` into ``u_pacer.end_slot`` on
``core_clk``), a worst hold slack of +0.112 ns at ff (``u_lane.stage_data[27]``
into the scan input of ``u_lane.stage_data[21]``) and a worst removal slack
of +0.295 ns at ff (``hresetn`` at its synchronizer). The shift mode has the
same worst setup and hold. No test patterns are delivered with the block.

Spare cells
-----------

The block holds 36 clusters of spare gates and flip-flops for a metal-only
change. The spare cell table lists every cluster with its position, its clock
domain and its cells, and every spare flip-flop with its clock, its reset net
and its chain. The specification (section Spare cells) gives the mix and the
reach. Every spare gate has its inputs on a tie net of its cluster and its
output open, and every name starts with ``spare_``.

The spare flip-flops are scan flip-flops (``sky130_fd_sc_hd__sdfrtp_2``),
clocked and reset like the functional flip-flops around them. Each is a sink
of its domain's tree and inside that tree's skew, takes its domain's
synchronized reset on RESET_B, and sits on a chain of its domain. Only D is
tied low, on the cluster's ``_flop_lo`` net. A spare flip-flop that a change
puts to use is therefore timed, reset and tested by scan like any other
register, and the change rewires D and Q only. The spare table of the layout
of commit 4c5d4f6 gives these counts:

========== ======== ========== ====== ==========
Domain     Clock    Clusters   Chains Flip-flops
========== ======== ========== ====== ==========
core       core_clk 32         0 to 5 64
line       lclk     2          6      4
fabric     hclk     2          7      4
========== ======== ========== ====== ==========

To make a change with spares:

1. Find the nearest cluster of the right clock domain in the spare cell
   table. Every end of the change must lie within 200 um (x plus y) of it.
2. Cut each gate input that you use off its tie net on metal, and connect it
   and the output to the logic that the change needs. Leave the unused spares
   tied.
3. For a flip-flop, cut D off the cluster's ``_flop_lo`` net and connect it to
   the new logic, and add the loads of the change to the net of Q. Q keeps its
   link to the next flip-flop of the chain, and the clock, reset and scan
   pins stay as they are.
4. Write the change as a plan (below), run ``make eco
   ECO_PLAN=path/to/plan.tcl`` and run sign-off again on the result.

A plan is a Tcl file that ``make eco`` reads in a session holding the routed
database (``build/flow/10_fill.odb``, as ``$block``), so it can find cells and
nets by query. It sets three lists:

===================== ====================================================
Variable              Contents
===================== ====================================================
``eco_new_nets``      Nets to create
``eco_connections``   One ``{instance pin old new}`` for each pin moved from
                      net ``old`` to net ``new`` (``old`` empty for an open
                      output)
``eco_reroute``       Nets to route again without a change
===================== ====================================================

``make eco`` then routes only the touched nets, with every other net held as
it is, and writes the final DEF, database and netlist to ``build/eco/flow``
under the flow's names, so that the own checks and the hand-off views run on
it. It stops on a router violation on a touched net, on an antenna pin, and on
a new wire closer to a clock net than the clock rule's spacing. It ends with
the clock routing rule check of the final DEF. Because the router keeps only
the default spacing from wiring that it must not move, the clock nets under
the rule are drawn wider by the rule's extra spacing in the routing session
alone. The default plan, ``tests/cases/eco_reroute_near_clock.tcl``, reroutes
the six signal nets nearest to the clock nets and rewires nothing.

Release 1.3 took nine spares with the ECO of its own commit. Release 2.0
carries that change in its RTL, so every spare of its layout is free, and the
spare cell table shows none in use.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on
met5, which the specification gives to the chip's power. The pins are
horizontal straps 1.6 um wide that run across the core from x = 10.12 um to
x = 3,561.32 um, at a pitch of 54.4 um for each net and 27.2 um apart from
one another.

========= ====================== ================================================
Net       Straps                 Centre lines (y, um)
========= ====================== ================================================
``VDD``   32                     46.24, then every 54.4 up to 1,732.64
``VSS``   33, and one of 491 um  19.04, then every 54.4 up to 1,759.84, and the
                                 short strap at 1,174.70 (x 1,546.12 to
                                 2,037.32)
========= ====================== ================================================

Below met5 the block has its own met4 straps (1.6 um at 54.4 um) and met1
rails, and each SRAM ring is reached from the met5 straps. Over the block, the
block's straps take the place of the chip's met5 grid. Align the chip's met5
straps with them and join them at the west end, the east end or both. The
straps end 10.12 um inside the west and east edges of the block.

The specification limits the static IR drop to 3% per rail, taking 3 mW for
each SRAM. The limit covers the whole path from the chip's supply to the
block's cells, because the chip's drop and the block's drop add. The block's
share is its own measured drop with the supplies held at the met5 pins.
Sign-off of the layout of commit 4c5d4f6 found 0.0385% on ``VDD`` (0.69 mV)
and 0.028% on ``VSS`` (0.51 mV), which leaves 2.961% on ``VDD`` and 2.972% on
``VSS`` for the chip. The block's analysis held each of the 32 ``VDD`` and
34 ``VSS`` pin shapes at the supply over its whole length, so you must count
in the chip's share the drop along the 3.55 mm straps from the points where
you feed them.

Sign-off's power group on the layout of commit 4c5d4f6 estimated the power at
70.62 mW at tt in the workload run, against the goal of 85 mW. Of it, 33.4 mW
is in the nine SRAMs (27 mW of it the 3 mW that the limits add to each). On
the layout of commit f61af43, which drew 69.97 mW, 13.08 mW was in the clock
trees, with the tree cells taken by their names
(``scripts/power_breakdown.py``). Release 1.3 drew 67.32 mW, of which 11.23 mW
was in its trees (release notes, Release 2.0). The power follows the traffic:
an SRAM port's clock pin costs 2.30 mW (512x32) or 1.56 mW (8x1024) at full
select and nothing when idle, so a workload that selects the ports more often
draws more, about 2.2 mW more at full line load. The 44,387 decap cells hold
about 2.10 nF between the rails in alternate rows of the logic band
(specification, Decoupling capacitance). The kit's Liberty gives them almost
no leakage (0.14 uW in all at tt), so the figure does not include the leakage
of their gate oxide. The IR-drop analysis takes 3 mW for each SRAM, as the
specification asks, which is less than this estimate.

Keep-outs
---------

The LEF obstructs met1 to met4 over the whole outline, so no chip wiring may
cross the block below met5, and met5 over the block carries only the straps
above. Leave room south of the block to reach every pin from the south on
met2.

Inside the block, the nine SRAMs stand in two rows above a logic band of
700 um, mirrored so that their read ports face south. Each SRAM has a hard
placement halo of 10 um. A soft placement blockage covers the macro rows, the
channel between them and the north corridor, from y = 692.06 um to the top of
the core, so that the logic stays in the south band.

=========== ========================== =================== ===============
Name        Instance                   Origin (x, y, um)   Size (um)
=========== ========================== =================== ===============
P0          ``u_pool.g_bank[0]``       71.76, 702.06       683.1 x 416.54
P1          ``u_pool.g_bank[1]``       814.66, 702.06      683.1 x 416.54
L0          ``u_bufmgr.u_link_lo``     1,557.56, 706.64    455.3 x 446.46
P2          ``u_pool.g_bank[2]``       2,072.76, 702.06    683.1 x 416.54
P3          ``u_pool.g_bank[3]``       2,815.66, 702.06    683.1 x 416.54
D           ``u_bufmgr.u_desc``        71.76, 1,219.56     683.1 x 416.54
P4          ``u_pool.g_bank[4]``       814.66, 1,219.56    683.1 x 416.54
L1          ``u_bufmgr.u_link_hi``     1,557.56, 1,217.24  455.3 x 446.46
P5          ``u_pool.g_bank[5]``       2,072.76, 1,219.56  683.1 x 416.54
=========== ========================== =================== ===============

The pool and descriptor macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
the link macros ``sky130_sram_1kbyte_1rw1r_8x1024_8``, all with the
orientation FS in the DEF.

SRAM access budget
------------------

The PDK gives the SRAMs a typical Liberty view only (tt, 1.80 V, 25 C). The
block times them with that view at every corner, with the macros' delays
derated by 2.49 late and 0.51 early and their setup checks by 2.49, the
extreme delay ratios of the kit's standard cells between ss or ff and tt
(specification, SRAM timing at the sign-off corners). Every figure that passes
through an SRAM is therefore an estimate, and the budget below tells you what
a characterized view of the macros must meet.

The macros give read data after the falling edge of their clock. The first
table gives, for each read port, the latest read data at the macro's
``dout1`` pins after the falling edge at its clock pin that still meets setup
at the capturing registers, and the setup slack on the derated view. Read
data meets hold at any access time of zero or more, because it is checked
against the rising edge 6 ns before the launching falling edge. Macro names
are those of the floorplan table under Keep-outs.

====== ========== ========== ========== ==========
Macro  Latest, ss Latest, ff Slack, ss  Slack, ff
====== ========== ========== ========== ==========
P0           2.25       4.13      +1.19      +3.09
P1           2.21       4.18      +1.16      +3.15
P2           2.23       4.15      +1.21      +3.14
P3           2.36       4.12      +1.32      +3.08
P4           1.78       4.02      +0.71      +2.96
P5           2.23       4.13      +1.26      +3.16
L0           2.61       4.39      +1.67      +3.42
L1           2.76       4.40      +1.83      +3.46
D            2.17       4.10      +1.15      +3.09
====== ========== ========== ========== ==========

The second table gives the setup and hold times that the block leaves each
port's inputs (address, chip select, write enable, data and mask), measured
at the macro pins against the rising edge at the macro's clock pin. A
characterized view whose setup and hold times stay within these is met.

====== ==== ========== ========= ========== =========
Macro  Port Setup, ss  Hold, ss  Setup, ff  Hold, ff
====== ==== ========== ========= ========== =========
P0     0         6.98      1.64      10.07      0.56
P0     1         7.14      1.52      10.17      0.51
P1     0         7.51      1.49      10.14      0.49
P1     1         8.31      1.18      10.44      0.38
P2     0         5.25      1.41       9.46      0.50
P2     1         6.45      1.49       9.82      0.48
P3     0         5.18      1.81       9.44      0.63
P3     1         6.32      1.56       9.77      0.49
P4     0         6.45      1.52       9.79      0.50
P4     1         8.45      1.45      10.55      0.50
P5     0         5.34      1.33       9.49      0.47
P5     1         7.57      1.59      10.14      0.51
L0     0         3.90      1.30       9.29      0.41
L0     1         3.87      1.80       9.23      0.58
L1     0         4.12      1.38       9.27      0.48
L1     1         3.04      1.85       8.98      0.62
D      0         2.74      1.61       8.99      0.51
D      1         2.89      1.46       8.88      0.47
====== ==== ========== ========= ========== =========

Both tables come from ``make sram-paths`` on sign-off's extraction of the
layout of commit 4c5d4f6, in the functional mode, and are written into this
section by ``scripts/sram_budget_tables.py``. Each macro pin is clocked
through its clock gate, so the times are measured at the macro's own clock
pin, after the gate. Other SRAM figures of
that layout:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value and run
   * - Power of the SRAMs
     - 33.4 mW at tt, sign-off's power group, with 3 mW a macro from the limits

The worst slacks of the design do not pass through an SRAM. In sign-off's
slack group on the layout of commit 4c5d4f6 the worst functional setup is a
lane output (``tx_ctl[2]``, +0.199 ns at ss). The worst register-to-register
setup is in the ingress writer's credit state
(``u_ingress.u_state.release_flow[1]`` to
``u_ingress.u_state.g_flow[0].claims_q[9]``, +0.682 ns at ss), and the worst
hold is at the scan input of a lane register (``u_lane.stage_data[27]`` to
``u_lane.stage_data[21]``, +0.112 ns at ff). The worst slacks of shift and
capture are given under Scan and test mode.

The 64-flow derivative
----------------------

``osm_top_64`` is the same block with ``NUM_FLOWS`` = 64, for a network with
more and smaller clients on the same line. It has the same RTL files, top
module, clocks, modes, constraints, port budgets, macros and frozen pin
order, so the sections above apply to it but for the figures here. Its views
are built by ``make CONFIG=osm_top_64 handoff`` into
``build/osm_top_64/handoff`` under the same names. The figures are of the
layout that the flow builds at commit 4c5d4f6, unless a figure names another
commit, and name the run that made them: sign-off of that layout, the flow's
final reports and the own checks of ``make CONFIG=osm_top_64 own-checks``.
The views of that layout pass their own check (``make CONFIG=osm_top_64
handoff``, run record Release 3.2).
``osm_top_64`` is not signed off. Its sign-off passes every check of the
layout, timing, decks and clocks, but four runs of the testbench miss
at 64 flows on checks built for 32 flows, and the checks that need them
fail with them (gate-level simulation, coverage, mutants, power, IR drop and
the payload and power goals). The release notes give the reasons (Release
3.0).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3,746.24 by 1,874.08 um (7,020,753 um2), 2:1 with its long side
south. The rows start 10.12 um inside the west and east edges and 5.44 um
inside the south and north edges, as in ``osm_top``, which gives a core of
3,726.00 by 1,863.20 um at 44.96% utilization (own utilization check).

All 200 signal pins are on met2 on the south edge, in the frozen order west
to east, with the shapes, bit order and pitches of ``osm_top``.
``cli_flow`` and ``cli_credit_flow`` are 6 bits wide, so each bus has a bit
[5] east of bit 4. The client group starts 60 um further east, so that it
ends about 30 um west of the core's middle, and the lanes and the line keep
``osm_top``'s distance from the core's east edge. The pin centres are those of
the routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Group
     - Pins
     - Pin centres (x, um)
     - Pitch (um)
   * - Test
     - as ``osm_top``
     - 20.01 to 190.21
     - 10.0
   * - AHB-Lite
     - as ``osm_top``
     - 260.13 to 900.45
     - 7.36
   * - Client bus
     - ``cli_flow[0:5]`` and ``cli_credit_flow[0:5]``, otherwise as
       ``osm_top``
     - 1,210.03 to 1,841.15
     - 12.88
   * - Lane 0
     - as ``osm_top``
     - 3,074.87 to 3,124.55
     - 5.52
   * - Lane 1
     - as ``osm_top``
     - 3,194.93 to 3,244.61
     - 5.52
   * - Lane 2
     - as ``osm_top``
     - 3,314.99 to 3,364.67
     - 5.52
   * - Lane 3
     - as ``osm_top``
     - 3,435.05 to 3,484.73
     - 5.52
   * - Line
     - as ``osm_top``
     - 3,595.13 to 3,628.25
     - 11.04

The nine SRAMs stand in the same two rows and order as in ``osm_top``, above
a logic band of 800 um, mirrored (FS) so that their read ports face south. A
soft placement blockage covers the rows, the channel and the north corridor
from y = 793.24 um to the top of the core.

=========== ========================== ===================
Name        Instance                   Origin (x, y, um)
=========== ========================== ===================
P0          ``u_pool.g_bank[0]``       159.16, 805.56
P1          ``u_pool.g_bank[1]``       902.06, 805.56
L0          ``u_bufmgr.u_link_lo``     1,644.96, 803.24
P2          ``u_pool.g_bank[2]``       2,160.16, 805.56
P3          ``u_pool.g_bank[3]``       2,903.06, 805.56
D           ``u_bufmgr.u_desc``        159.16, 1,316.16
P4          ``u_pool.g_bank[4]``       902.06, 1,316.16
L1          ``u_bufmgr.u_link_hi``     1,644.96, 1,313.84
P5          ``u_pool.g_bank[5]``       2,160.16, 1,316.16
=========== ========================== ===================

Clocks and lanes
~~~~~~~~~~~~~~~~

The clocks, their targets and the constraints are those of ``osm_top``. The
trees are built from the same plan with the derivative's own settings
(specification, section Clock trees), from clock cells only: 1,652 tree
cells, among them 1,145 ``clkbuf_16``, 51 pairs of ``clkinv_4`` and
``clkinv_16`` and 119 clock gates. The figures come from the own clock tree
check and lane table on extracted wires, with maximum RC at ss and minimum RC
at ff, and count every sink, the 92 spare flip-flops and the 18 SRAM clock
pins among them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Clock
     - Sinks
     - Tree target
     - Skew, insertion at ss
     - Skew, insertion at ff
   * - ``core_clk``
     - 11,176
     - skew 0.6 ns, insertion 3.2 ns
     - 0.460, 3.174 ns
     - 0.188, 1.182 ns
   * - ``lclk``
     - 160
     - skew 0.5 ns, insertion 2.7 ns
     - 0.241, 2.293 ns
     - 0.106, 0.896 ns
   * - ``hclk``
     - 91
     - none stated
     - 0.434, 1.590 ns
     - 0.173, 0.613 ns
   * - ``tx_fclk[3:0]``
     - 4 ports
     - within 1.5 ns of one another
     - 0.089 ns apart
     - 0.035 ns apart

At the pins each lane's data and control change -0.197 to -0.100 ns from the
rising edge of its ``tx_fclk`` at ss and -0.086 to -0.070 ns at ff, inside
the window of +-0.6 ns. In the flow's final timing the worst lane output
slack is +0.207 ns setup and +0.241 ns hold at ss, and +0.249 ns and
+0.426 ns at ff. The lane table of ``build/osm_top_64/signoff_own`` lists each
lane. ``doc/lane_table.rst`` stays ``osm_top``'s.

In sign-off's timing the worst slacks of the derivative are +0.205 ns setup
(``tx_ctl[3]``) and +0.247 ns hold (``tx_ctl[1]``) at ss in ``func``, and at
ff +0.109 ns hold (a FIFO word register's scan input) and +0.108 ns removal
(``u_ahb.size_q[0]``, whose reset comes from ``u_fab_rst.sync``). ``shift``
and ``capture`` keep +2.101 ns of setup at ss. Sign-off found a skew at the
port registers of at most 0.102 ns on ``core_clk``, 0.128 ns on ``lclk`` and
0.210 ns on ``hclk`` at ss, against its limits of 0.5, 0.5 and 0.6 ns, and
122 ps at the clock pins at tt (limit 150 ps).

The own clock slew check on sign-off's extraction finds the worst tree pin at
0.2136 ns at ss, 0.1302 ns at tt and 0.1007 ns at ff in each mode. No pin
of any tree exceeds the 0.22 ns limit, the 14,287 ``core_clk`` tree pins
among them.

The mean register arrivals, late with derates, in the flow's final clock
reports, against which the client bus and the AHB-Lite port are budgeted:

========== ======== ========
Clock      ss       ff
========== ======== ========
core_clk   2.930 ns 1.083 ns
lclk       2.192 ns 0.839 ns
hclk       1.475 ns 0.561 ns
========== ======== ========

At ss a client input may therefore change no earlier than 2.930 ns after the
``core_clk`` edge at the pin, and must arrive no later than 2.930 + 4.8 =
7.730 ns after it.

The framer margins follow from the derivation under Framer capture above,
with D from ``make CONFIG=osm_top_64 duty-cycle`` on the derivative's layout,
with extracted wires, maximum RC at ss and minimum RC at ff. Times are in ns
after the rising edge of ``tx_fclk[i]`` at its pin, and D again includes the
share of the ``lclk`` port's input driver (0.012 ns at ss, 0.005 ns at ff).
The SRAM clock pins lose 0.040 to 0.152 ns of their high phase at ss.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Lane
     - Corner
     - D
     - Earliest fall
     - Setup margin
     - Latest fall
     - Hold margin
   * - 0
     - ss
     - -0.088
     - 5.672
     - 5.456
     - 6.952
     - 5.298
   * - 1
     - ss
     - -0.097
     - 5.663
     - 5.447
     - 6.943
     - 5.307
   * - 2
     - ss
     - -0.097
     - 5.663
     - 5.447
     - 6.943
     - 5.307
   * - 3
     - ss
     - -0.094
     - 5.666
     - 5.450
     - 6.946
     - 5.304
   * - 0
     - ff
     - -0.026
     - 5.734
     - 5.518
     - 7.014
     - 5.236
   * - 1
     - ff
     - -0.027
     - 5.733
     - 5.517
     - 7.013
     - 5.237
   * - 2
     - ff
     - -0.027
     - 5.733
     - 5.517
     - 7.013
     - 5.237
   * - 3
     - ff
     - -0.027
     - 5.733
     - 5.517
     - 7.013
     - 5.237

Power
~~~~~

The supply pins are horizontal straps on met5, 1.6 um wide, from x = 10.12 um
to x = 3,736.12 um, at a pitch of 54.4 um for each net and 27.2 um apart from
one another, as in ``osm_top``. The taller core gives ``VDD`` 34 straps with
centre lines from y = 46.24 to 1,841.44 um, and ``VSS`` 35 from y = 19.04 to
1,868.64 um. The derivative has no short ``VSS`` strap. Join the chip's met5
straps to them as for ``osm_top``.

Sign-off measures power from the workload run on the final netlist, and its
IR drop analysis takes its currents from that power. At 64 flows the
workload run misses on the locked 32-flow pacer vectors, so the sign-off of
the layout has no power figure and no IR drop
for the derivative. The specification estimates the power per class from
``osm_top``'s release 2.0 figures at 84.45 mW at tt in the workload run,
against the 85 mW goal: 33.43 mW in the SRAMs, 21.80 mW in the flip-flops,
19.76 mW in the clock trees and gates and 9.46 mW in other logic. The block's
share of the 3% IR drop limit is therefore not measured, and the chip's share
cannot yet be set from it. The 46,193 decap cells hold about 2.17 nF between
the rails (flow's decap report).

Scan, spares and test
~~~~~~~~~~~~~~~~~~~~~

The eight chains keep their clocks and roles. The flow stitched 11,409 scan
flip-flops: six chains of 1,859 or 1,860 on ``core_clk``, 160 on ``lclk`` and
91 on ``hclk``. The own scan shift simulation of the final netlist shifted
every chain at its full length in 3,736 cycles, with no SRAM clock edge and
no chip select. The block holds 46 clusters of 598 spare cells, with 92 spare
flip-flops (86 on ``core_clk``, 4 on ``lclk`` and 2 on ``hclk``), each on its
domain's tree, reset and chain (own spare table of ``make CONFIG=osm_top_64
spare-table``). The own clock rule check finds no other wire inside a rule's
spacing, so the derivative's flow takes no clock rule repair (specification,
section Clock routing rule). ``make eco`` with a plan of its own has not been
run on its layout.

Open points of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the known limits below, which hold for both configurations:

- Four runs of the testbench fail at 64 flows on checks built for 32
  flows, and stand in the list of open items (release notes, Release 3.0).
  The release run of ``osm_top_64`` cannot pass while they stand.
- Power and IR drop are not measured, so the IR drop share between the
  block and the chip is open.
- On the layout of commit 4c5d4f6 the worst SRAM read keeps +0.33 ns of
  setup at ss (link table L0, port 1), on the typical view with its derates
  (``make CONFIG=osm_top_64 sram-paths``). ``osm_top`` keeps +0.71 ns. The
  access budget tables above are ``osm_top``'s.

Known limits
------------

These points are open in this release. None of them fails a sign-off check.

- ``NUM_FLOWS`` is 32, so the 5-bit ``cli_flow`` cannot carry a flow number
  at or above it. The drop of such a cell is never exercised and
  ``DROP_FLOW`` stays 0.
- No port sequence of the testbench takes the ingress word FIFO past one
  word, so ``cli_ready`` never falls while the core is up and the FIFO's
  shift path is not exercised. The specification gives the reason for the
  FIFO's depth (section Receiving cells).
- Seven mutants survive sign-off's draw, two over all modules and five in
  control logic. Five are changes that no port sequence can show, or that
  need a FIFO depth that no port sequence reaches (run record Closure at the
  cause). Two are in the clock gating logic, which the gating check catches.
- The buffer manager's one-cycle fill update is checked inside the RTL by
  ``make bufmgr-checks``, outside sign-off, because sign-off's bench refuses
  a bind into the design.
- After a cut period the rate controller keeps the demand of the discarded
  pass for one pass (specification, section Period catch-up). No run starts a
  flow before the rate pass of a cut first period after a core reset.
- Sign-off of the layout of commit 4c5d4f6 found no DRC violation of 236
  rules and a clean LVS (477,594 instances, 40,189 nets and 200 ports
  compared),
  but its DRC did not check density and its LVS treated the SRAMs as black
  boxes, so the chip's density check must cover the block.
- The SRAMs are timed with their typical view under derates taken from the
  standard cells. Hold the macros' characterized views against the access
  budget (section SRAM access budget).
- The routed design's antenna check runs in OpenROAD, because the router's
  own check passed nets that sign-off fails.
- The shift views are checked for their pins and arcs only, the capture
  mode has no Liberty view, the reference registers of the stand-alone SDC
  are chosen at ss, and the lane arcs of the functional views are about
  0.20 ns pessimistic at ss (section Views).
- No scan test patterns are delivered with the capture mode (section Scan and
  test mode).
- The IR drop was not analysed with the SRAMs at their estimated power.
- The framer's margins at the falling edge of ``tx_fclk`` hold only while
  ``lclk`` keeps the duty cycle of 45% to 55% at the block's pin (section
  Framer capture).
- The clock gates' pulses are checked against the port selects and the
  groups' enables by ``make gating-checks``, outside sign-off, because
  sign-off's bench refuses a bind into the design. Two mutants of the gating
  logic survive sign-off's draw; the gating check catches both.
- The power goal is measured on the bench's workload only, which selects a
  link port in about 0.19 of the cycles; full line load selects it in about
  0.43.
