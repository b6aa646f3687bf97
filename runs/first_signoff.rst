First whole sign-off
====================

The whole sign-off ran once on the routed design of commit b58270c
(``signoff run signoff/osm_top.toml -j 8``), in both modes at ss, tt and ff.
Its verdict was SIGNOFF FAIL. Every timing item passed: setup, hold,
recovery and removal in ``func`` and ``shift`` at every corner, the clock
trees, port budgets and electrical limits. The items that failed, their
cause and what followed are below.

============ ============================================= =====================================
Check        Failure                                       Fix or state
============ ============================================= =====================================
structure    ``htrans[0]`` and ``hwdata[15:13]`` unread    listed under ``[[allow]]`` with the
                                                           reason (commit 83ba3cf)
crossings    the entry for resets into other domains       entry narrowed (commit 83ba3cf)
             named the lane event reset's synchronizer,
             which feeds only its own domain
constrained  ``scan_out`` had no output delay in ``func``  delays added; the early sign-off of a
                                                           rebuilt placement passes (commit
                                                           21e35d6)
antenna      one net into pool macro P1's ``addr0[8]`` on  open: the flow's own antenna check
             met4, ratio 3,331 against 3,204               passes this net
rtl          142 registers of ``u_bufmgr`` and             open: cause not found
             ``u_ingress.u_rx`` and 12 macro inputs differ
             from the RTL as that check reads it
mutants      24 of 30 caught over all modules (at least    open: survivors need sharper cases
             26); control logic passed
lvs          both SRAM masters differed from their own     merge fixed (commit ef7445f); LVS
             GDS: the merge kept only the technology's     passes at cf58955
             layers for them
============ ============================================= =====================================

The equivalence check (the final netlist against the synthesized one) passed,
and the flow's own job proves the placed netlist equal to the RTL as synthesis
reads it. The ``rtl`` check reads the RTL with another front end. The same
kind of reading difference made the mutant check's bench fail before commit
00017e2, where a write through a variable part-select in the register engine
updated other bits in that reading. Which construct in the buffer manager or
the ingress writer reads differently has not been found yet.

Figures of the run
------------------

=============================== =========================================
Figure                          Value
=============================== =========================================
Cells at synthesis              31,167 of 74,000 planned at most
Slack                           42 of 42 items passed, both modes, 3 corners
Clocks                          22 of 22 items passed
IR drop                         passed, static, supplies on the 32 VDD and
                                34 VSS met5 pin shapes; the SRAMs at 3 mW
                                each (estimate)
Coverage                        passed (lines and branches at least 90%)
Gate simulation                 22 of 22 runs on both netlists
Mutants                         all 24 of 30, control passed
=============================== =========================================

DRC
---

The DRC check (53 minutes) found three npc.2 spacings, each where an
``and2_0`` cell stands beside a buffer or an ``o21ai`` cell, for example at
(794.5, 137.5) um between ``u_regs._4224_`` and ``rebuffer2310``. Placement
padding of one site beside ``and2_0`` (as the flow already keeps beside
``conb_1``) was tried. It moved the placement enough that global routing
ended one track over the reduced capacity on one met3 edge, which the flow
stops on, and lowering met3's reduction from 0.1 to 0.05 left three edges
over. Both changes were taken back, and the spacing stays open.

Partial run after the fixes
---------------------------

On the rebuild at commit cf58955, ``signoff run --only
structure,crossings,constrained,slack,antenna,lvs,electrical,clocks`` passed
structure (7 of 7), crossings (10 of 10), constrained (19 of 19), slack (42
of 42, worst setup +0.20 ns, worst hold +0.10 ns), clocks (22 of 22),
electrical (19 of 19) and LVS (11 of 12, the twelfth being the pending row
that no longer failed, now removed). Antennas still fail on nine met4 nets of
the pool's read mux, by up to 5%. DRC was not run again.
