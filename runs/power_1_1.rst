Power report of release 1.1, and the expected saving of each clock gate
=======================================================================

This record comes before any RTL change of release 1.2 and gives the reason
for each. It reads the sign-off power group of release 1.1 (the clean-clone
``make signoff`` at commit f785b6d, recorded in ``runs/release_1_1.rst``):
``power/instances.tsv``, the toggle rates in ``activity/activity.tcl`` that the
power group computed its figure with, and the macros' Liberty that it read. The
enables' activity comes from ``scripts/activity.sh``, which binds
``tests/osm_activity_monitor.sv`` into the RTL of f785b6d beside the locked
bench and runs the workload's plusargs from the design file
(``+test=workload +seed=1``, 95,966 core clock cycles out of reset for the pacer, credit state and counters). The tables
are printed by ``scripts/power_breakdown.py`` from those files and the kit's
typical Liberty (tt 1.80 V 25 C), which is sign-off's power corner.

Commands (from the repository's root, with the 1.1 sign-off folder at ``R``)::

   git worktree add /tmp/r11 f785b6d
   scripts/activity.sh build/activity/r11 /tmp/r11/rtl
   python3 scripts/power_breakdown.py R build/activity/r11/activity.txt \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

Power by class
--------------

.. code-block:: text

   class                                   mW
   macros, Liberty clock-pin energy      38.50
   clock trees (buffers, gates)          16.14
   sequential                            26.52
   combinational                          4.92
   leakage                                0.14
   macros' own power from the limits     27.00   (9 x 3.0 mW)
   total                                113.22   (sign-off: 113.22 mW, test=workload,seed=1)

Clock trees are the tree builder's cells (named ``clkbuf_*``, whatever cell
it chose) and the kit's clock cells and gates.

The macros' Liberty charges 13.81 pJ on each edge of each clock pin of a
512x32 macro and 9.39 pJ on an 8x1024, in every state of the chip select and
write enable. Each pin toggles 1.67e8 times a second (both edges at 83.3 MHz),
so every 512x32 pin costs 2.30 mW and every 8x1024 pin 1.56 mW, selected or not.
The logic's flip-flops cost about 3.9 uW each at tt; the kit's Liberty gives a
scan flop's clock pin about 0.047 pJ a cycle (rise and fall, at 0.12 ns slew)
and about 2.4 fF, so nearly all of it is the clock pin.

SRAM ports
----------

Select rate is the share of core clock cycles out of reset in which the port's
select (write enable of port 0, read enable of port 1) is high in the workload.
Saving is the pin's energy per edge times the edges removed (two per
unselected cycle).

.. code-block:: text

   macro                      pin   pJ/edge   mW    selected   saving mW
   u_bufmgr.u_desc            clk0   13.81   2.30    0.370      1.45
   u_bufmgr.u_desc            clk1   13.81   2.30    0.425      1.32
   u_bufmgr.u_link_hi         clk0    9.39   1.56    0.193      1.26
   u_bufmgr.u_link_hi         clk1    9.39   1.56    0.185      1.28
   u_bufmgr.u_link_lo         clk0    9.39   1.56    0.193      1.26
   u_bufmgr.u_link_lo         clk1    9.39   1.56    0.185      1.28
   u_pool.g_bank[0..5]        clk0   13.81   2.30    0.116..0.121  2.02..2.03 each
   u_pool.g_bank[0..5]        clk1   13.81   2.30    0.116..0.121  2.02..2.03 each
   SRAM port gating: 32.21 mW saved, less 0.06 mW for 18 gates' clock pins (sdlclkp_4)

The plan of release 1.2 expected a pool port selected in about one cycle in
seven and a link port in about 0.43 of the cycles at full line load. The
workload measures 0.12 for the pool ports, near the plan, and 0.19 for the
link ports: the workload does not hold the line at full load, and each cell's
two link writes and two link reads fall in fewer cycles than the plan assumed.
The saving rests on the measured rates.

Register groups
---------------

Enable high is the share of cycles in which the group's existing enable is
high: the accumulators' load condition (boundary, ST_ADD or a grant), the
counts' advance, the rate pass's count write, any event naming a flow or its
flush (per flow, averaged over the 32 flows), and each event counter's step or
clear (averaged over the ten). Saving is the flops' clock-pin energy per cycle
from the kit's Liberty times the cycles removed.

.. code-block:: text

   group                            flops  1.1 mW  enable high  saving mW  gated in 1.2
   pacer accumulators                 544   2.05     0.0358       2.30       yes, one gate
   pacer current and next counts      832   3.27     0.0003       3.83       yes, one gate
   pacer staged counts                416   1.64     0.0094       1.90       yes, one gate
   per-flow credit state              640   2.52     0.0117       2.91       yes, 32 gates (one a flow)
   event counters                     320   1.26     0.0197       1.44       no
   register gating: 10.94 mW expected from the gated groups

The Liberty estimate of a group's saving lies a little above the group's whole
1.1 power, because the power run's leaf slews and state conditions differ from
the single table point; the measured figure of release 1.2 settles it. The
event counters are left free: ten gates for 1.44 mW, with the goal met by the
other groups, and each gate is another branch for the tree to balance. The
register file and the rate unit were not measured as groups: their flops are
written from many places and have no single group enable.

Logic by unit
-------------

.. code-block:: text

   unit                         flops    mW
   top level (trees, repair)       68   19.67
   u_pacer                       2523    9.89
   u_ingress                     1176    5.10
   u_regs                        1007    3.97
   u_rate                         650    2.57
   u_assembler                    539    2.52
   u_bufmgr                       317    1.90
   u_fifo                        1121    0.85   (its 32 word registers were already gated)
   u_lane                         120    0.61
   u_pool                          38    0.26
   u_ahb                           87    0.17

Expectation
-----------

113.2 mW less 32.2 mW (SRAM ports), plus 0.06 mW for their gates, less
10.9 mW (register groups): about 70.1 mW at tt in the workload run, against the
release's goal of 85 mW. The figures of release 1.2 are compared with these in
its own record.
