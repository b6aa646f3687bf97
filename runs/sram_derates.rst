SRAM derates from the kit's standard cells
==========================================

Release 1.0 timed the SRAMs with their typical view under a 10% derate at
every corner (1.10 late, 0.90 early, on delays only). The kit's standard cells
are about twice as slow at ss 1.60 V 100 C as at tt, and two thirds as fast at
ff 1.95 V -40 C, so that derate had no basis in the kit's data.

Derates
-------

``scripts/sram_derates.py`` reads the kit's ``sky130_fd_sc_hd`` Liberty at the
three corners and writes ``constraints/sram_derates.txt``. Over 23 periphery-like
cells, 234 arc and load points, each at the input transition that a chain of
like stages settles to at that corner:

.. code-block:: text

   all 234 points: slow 1.583 to 2.488 (median 1.970), fast 0.512 to 0.737 (median 0.643)
   late derate (largest slow ratio, rounded up): 2.49
   early derate (smallest fast ratio, rounded down): 0.51

A first version compared the tables at the typical table's own slew points.
Where the input slew is slow and the load small, a cell's 50% delay is near
zero or negative, and the fast ratio fell to -0.02, so that version was
replaced by the chain-of-like-stages slew.

The kit's other OpenRAM macro, ``sram_1rw1r_32_256_8``, was read at its SS,
TT and FF views. All three are at 1.8 V and 25 C, and the script finds the SS
and FF delays at exactly 1.10 and 0.90 times the TT view's, with the checks
unchanged or scaled alike. They carry nothing on the sign-off corners and were
not used.

Both modes' constraints now derate the SRAMs' delays by 2.49 late and 0.51
early, and their setup checks by 2.49. A first version also derated the hold
checks by 0.51. The early sign-off run on a placed layout with the spare cells
then failed its ``sdc`` group in both modes with "the derate helps, by 49%"
on the early check derate. The view's hold times are negative (-0.056 ns), so
0.51 would in fact tighten them, but sign-off refuses any factor below 1 on a
check, and a factor above 1 would loosen a negative hold. The hold checks
keep the view's values (1.00), and early runs with 1.00 and 1.10 both passed
``sdc``. At ff the fast ratio would tighten the hold times by 0.027 ns, which
the hold slack into every SRAM pin covers many times over (table below).

The 1.0 layout under the new derates
------------------------------------

The layout of commit e4e8755 was timed again with the new constraints and
nothing else changed: sign-off's slack group (``--only slack`` on the 1.0
DEF, its own extraction) and the SRAM path report (``flow/sram_paths.tcl``,
``make sram-paths``) on that extraction, with the 1.0 constraints and then
the new ones.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 338 s
   figures: period_ns=12 setup_slack_ns=0.20055 hold_slack_ns=0.11377

The worst slacks of the block do not pass through an SRAM, so they did not
move. The SRAM paths moved as follows (worst over the nine macros, ns):

=============================== ========= ========= ========= =========
Path                            ss, 1.10  ss, 2.49  ff, 0.90  ff, 0.51
=============================== ========= ========= ========= =========
Read data setup (bank 0 read)   +1.952    +1.405    +4.204    +3.659
Read data hold                  +7.138    +6.984    +6.521    +6.373
Setup into macro pins (D, p0)   +2.126    +1.973    +8.701    +8.548
Hold into macro pins (P0, p0)   +1.190    +1.190    +0.444    +0.444
=============================== ========= ========= ========= =========

The finding has no failing case on the 1.0 layout. Its binding path is the
read of pool bank 0 into the pool's capture register ``u_pool.rd_data``,
which lost 0.55 ns and keeps 1.40 ns at ss. The descriptor read into
``u_bufmgr.stage2_data`` keeps 1.51 ns. The read hold slack is large because
data launched at the falling edge is checked against the rising edge before
it.

What was not checked
--------------------

The derates stand in for a characterization of the macros at the sign-off
corners, which the kit does not have. They cover the macros' periphery, not
their bit-cell read current, and they cannot show a functional failure of the
array at 1.60 V. The integration notes give the chip team the access-time
budget to hold a characterized view against.
