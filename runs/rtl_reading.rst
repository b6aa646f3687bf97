RTL reading of the ingress writer
=================================

The ``rtl`` check of sign-off reads the RTL with a front end other than
synthesis's and compares the routed netlist with it, register by register.
Until this change the sign-off configuration listed ``u_bufmgr.*``,
``u_ingress.u_rx.*`` and ``enq_cell`` under ``[[retimed]]``, with the reason
that synthesis keeps these units' arrays under other names. Synthesis retimes
neither unit, so the entry was wrong. With the entry taken out of a copy of
the configuration, the check of the last routed layout of the previous RTL
gave::

    FAIL  rtl          4 of 6 items passed, 430 s
            fail registers: 83 of 7578 registers' next states differ from the RTL: u_bufmgr.alloc_cell[0], ...
            fail macros: 12 of 481 macro inputs differ from the RTL: u_bufmgr.u_link_lo.u_macro/csb1, ...
            note: 75 registers of the RTL have no partner: enq_flow[0], u_ingress.u_rx.spare[38], ...
            note: 75 registers of the final netlist have no partner: u_bufmgr.stage1_port[0], ...

Cause
-----

The ingress writer kept its word FIFO, its spare cell stack and its enqueue
queue as unpacked arrays of registers (``logic [CW-1:0] spare [4]``), each
written by one loop and read at run-time indexes. Synthesis keeps one register
per element and bit (``spare[0][0]``). The Yosys slang front end, run on the
same file, flattens each such array into one vector with element 0 in the top
bits, so that element 0 of ``spare`` becomes bits 39 to 30 and element 0 of
``enq_entry_written`` becomes bit 1. The names that the check printed
(``spare[0]`` to ``spare[39]``, ``enq_entry_written[1]`` where synthesis kept
``enq_entry_written[0]``) follow that flattening. Element 0 of the enqueue
queue also drove the ``enq_flow`` and ``enq_cell`` ports through an
``always_comb``, and those registers took the top-level net names
``enq_flow`` and ``enq_cell``. Both readings meant the same logic, but 75
registers had different names on the two sides, and the check found no
partner for them.

Every other difference came through those registers. The enqueue head drives
``enq_valid``, which feeds the buffer manager's arbiter (``rr_next``,
``port_busy``, ``stage1_*``), its free list (``free_count``, ``alloc_*``), the
descriptor macro's read address (``addr1``) and the read selects (``csb1``) of
the descriptor and link macros. The list also named ``u_bufmgr.stage1_port``
and ``u_ingress.u_rx.enq_count`` without an index. The slang reading gives
both of them their two bits, and both were proved bit by bit after the change
below, so the buffer manager's RTL was left as it was.

Fix
---

Every register of the ingress writer now has a name of its own and is
written in exactly one ``always_ff``, with a decoded write enable:

.. list-table::
   :header-rows: 1

   * - Before
     - After
   * - ``fifo_data``, ``fifo_flow``, ``fifo_last`` and ``fifo_stale`` as
       arrays of 4 registers
     - ``g_fifo[i].word_data``, ``word_flow``, ``word_last`` and
       ``word_stale``, loaded under ``word_load`` and shifted under
       ``word_shift``
   * - ``spare`` as an array of 4 registers
     - ``g_spare[i].spare_cell``, written under ``spare_write``
   * - ``enq_entry_flow``, ``enq_entry_cell``, ``enq_entry_flushed`` and
       ``enq_entry_written`` as arrays of 2 registers, the ports taken from
       entry 0
     - ``enq_head_*`` and ``enq_tail_*``, the ports assigned from the head

The arrays ``fifo_data``, ``fifo_flow``, ``fifo_last``, ``fifo_stale`` and
``spare`` remain as wires that the entry registers drive, in the same way as
the word registers of the async FIFO. The tail entry has no written flag,
because that flag was never read and synthesis had already removed it. The
counters (``fifo_count``, ``spare_count``, ``enq_count``) and all ports keep
their names.

Runs
----

The old and the new ingress writer were read together with the Yosys slang
front end, joined in a miter with the reset state as the initial state, and
proved equal by ABC's ``dprove``. A copy of the new RTL in which the tail held
its flush mark instead of updating it was found different in frame 14, which
shows that the proof can fail. The testbench passed all 11 runs
(``signoff run signoff/osm_top.toml --only lock,design,bench``), and the
flow's equivalence check proved the placed netlist equal to the new RTL.

The ``rtl`` check, with the configuration that no longer has a
``[[retimed]]`` entry, on the layout routed from the new RTL::

    PASS  rtl          6 of 6 items passed, 134 s
            pass registers: 7657 of 7657 registers' next states proved equal to the RTL
            pass clocks: 7585 of 7585 registers' clocks and edges proved equal to the RTL
            pass resets: 7585 of 7585 registers' resets and sets proved equal to the RTL
            pass macros: 481 of 481 macro inputs proved equal to the RTL

No point was left to the check's random runs. Before the change, 27 registers
of ``u_ingress.u_state``, ``u_pacer.u_tree`` and ``flow_claims`` had been
left undecided.

In the table, the check's figures before the change come from the run on the
last routed layout of the previous RTL. The synthesis and placement figures
before the change come from a rebuild of the previous RTL with the same
scripts. Slack is at the slow corner.

======================================================== ============ ============
Figure                                                   Before       After
======================================================== ============ ============
Registers whose next state differs                       83 of 7,578  0 of 7,657
Macro inputs that differ                                 12 of 481    0 of 481
RTL registers without a partner                          75           0
Netlist registers without a partner                      75           0
Registers left undecided                                 27           0
Logic cells at synthesis (buffers and ties aside)        31,544       31,544
Registers at synthesis                                   7,587        7,587
``core_clk`` setup WNS, placed, ideal clocks             +0.24 ns     +0.16 ns
``core_clk`` setup WNS, global routes after repair       +0.69 ns     +0.70 ns
======================================================== ============ ============

The whole sign-off was not run on the new layout. Gate-level simulation,
mutants, coverage and the timing, layout and physical checks of sign-off
have not been run on it, and the slack figures above are the flow's own
reports.
