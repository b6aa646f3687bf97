Release 1.3 ECO
===============

The line error toggle change (run record Line error toggle) was made as a
metal-only ECO on the routed 1.2 database, which ``make`` rebuilds from the
frozen RTL and scripts. ``make eco`` runs the stage; its figures below come from
the working build at commit 4172722.

Stage
-----

``scripts/eco_plan.py`` reads the routed netlist, finds the three registers by
name, and cuts their old next-state logic where it stops depending on them. The
cut gave exactly two nets, and the old logic's function over them fixed their
polarity::

    eco plan: old logic 10 cells: u_lane._247_ u_lane._249_ ... u_lane._374_ u_lane._375_
    eco plan: event u_lane._055_, inverted event u_lane._059_
    eco plan: new logic equals the release 1.3 function over all 32 inputs

The new logic takes nine spares: seven from ``spare_lane_line_0``, two from
``spare_fifo_line_0``, and the buffer of ``spare_fifo_core_0`` (below).
``flow/eco_netlist.tcl`` rewires them on the 1.2 database and moves the three
registers' D pins; the old cells keep their inputs and lose their loads. It
touches 20 nets, and adds, removes, moves or resizes no cell (477,935
components before and after). ``flow/eco_route.tcl`` then routes only those nets
in a session where every other net is special wiring, and
``scripts/eco_splice.py`` puts the new wiring into the patched DEF::

    eco route: global route on met1 to met3
    eco route: 0 router violations on ECO nets, 5 among held nets alone
    eco final: 0 router violations, 0 antenna violations
    antenna_pins: 0 nets and 0 pins break an antenna rule in build/eco/flow/10_fill.def

The 17 routed nets took 2,496 um of wire (met1 56, met2 1,404, met3 1,036, met4
0) and 258 vias. The five faults among held nets are thin patches widened by one
grid step in the scratch DEF only; the final database's check finds none. The
ECO netlist is proved equal to the synthesis of the patched RTL (``equiv:
proved``).

First attempt
-------------

The first plan fed the underrun net straight from its driver, a ``nor3b_1`` of
the old logic, to the lane's clusters 120 to 150 um away. Sign-off's electrical
check failed on it at ss in both modes::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane._244_/Y 49.95 fF (at most 27.48)
    fail slew/func/ss_100C_1v60: 6 pins over; worst u_lane._244_/Y 2.522 ns (at most 1.469)

The plan now buffers that net with the spare buffer of the cluster nearest to
its driver (``spare_fifo_core_0_buf_0``, 27 um away). The other inputs come from
flip-flops and a ``nand2_1`` and passed. With the buffer, electrical passed 19 of
19 items, and the frozen table's count of changed nets rose from 18 to 20.

Touched paths
-------------

Worst slack in ns into and out of the three registers, in the functional mode,
on extracted wires, before the ECO (1.2 layout) and after it
(``make eco-timing``, ``scripts/eco_paths.tcl``). The shift mode gives the same
slack into the registers.

============ ================== ===== ========= ======== ========= ========
Corner       Register           Path  Setup 1.2 Hold 1.2 Setup ECO Hold ECO
============ ================== ===== ========= ======== ========= ========
ss           ``error_toggle``   into  5.004     1.217    3.808     2.093
ss           ``error_backlog``  into  5.628     1.187    4.267     1.868
ss           ``error_backlog``  from  9.134     1.114    7.907     1.520
tt           ``error_toggle``   into  8.695     0.585    8.098     1.034
tt           ``error_backlog``  into  9.003     0.556    8.319     0.919
ff           ``error_toggle``   into  10.154    0.342    9.700     0.617
ff           ``error_backlog``  into  10.330    0.326    9.929     0.551
ff           ``error_backlog``  from  11.454    0.306    11.080    0.452
============ ================== ===== ========= ======== ========= ========

The rows for ``error_backlog`` give the worse of its two bits. Setup lost up to
2.1 ns to the longer wires and stays above 3.8 ns; hold gained.

Sign-off of the ECO configuration
---------------------------------

On the first layout, sign-off's groups logic, timing, layout and decks ran
(``--only``): all passed but electrical, above; DRC passed 3 of 3 items in
2,402 s and LVS 11 of 11. On the layout with the buffer, every group but the
decks ran with ``--record``, which wrote the ``osm_top-eco`` rows of
``runs/signoff.csv``: 29 checks passed, and rebuilt, levels and record had
nothing to judge. The figures::

    PASS  frozen       17 of 17 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    figures: power_mw=67.325 setup_slack_ns=0.19479 hold_slack_ns=0.121 synth_cells=31751 wire_length_um=2.7044e+06
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 20

Coverage on the patched RTL is 98.09% of lines and 97.12% of branches;
mutants 28 of 30 and 15 of 20, the same survivors as release 1.2. The draw put
no mutant into the new logic, so its cover is the bench's end-to-end count,
which fails with the hold bit or the pending bit stuck at 0 (run record Line
error toggle). The fault that restores the 1.2 lane transmitter in the copy
failed the bench as it must.

Own checks on the ECO database (``make eco-own-checks``): 13 of 13 passed.
The lane table is unchanged from 1.2 (-0.173 to -0.085 ns at ss, -0.079 to
-0.065 ns at ff), as are the trees (``core_clk`` 0.393 ns skew and 2.829 ns
insertion at ss, ``lclk`` 0.080 and 1.144 ns) and utilization (45.08%); the
reset and scan simulations of the ECO netlist pass on every chain; the spare
table shows the nine cells in use; the toggle rule holds on the patched RTL
and on the ECO netlist, and fails on the 1.2 netlist.
