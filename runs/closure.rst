Closure at the cause
====================

The whole sign-off at commit 2310948 passed on the frozen RTL, but it rested
on one exception whose kind was not true, and the README listed functional
weaknesses that a released block should not carry. Each was taken back to its
cause (review findings C-1 to C-6), with a failing case first, and the layout
was rebuilt from the changed RTL and signed off again.

Findings and fixes
------------------

C-1, the ``[[retimed]]`` entry. The rtl check's reader flattens an unpacked
array of registers into one vector and names an array entry that is aliased
to an output port after the port, so 75 registers of the ingress writer found
no partner on each side, and 83 registers and 12 SRAM inputs differed behind
them. The word FIFO and spare stack became one generate entry a word with
decoded enables, and the enqueue queue a head and a tail register set. The
assembler's pool read, which indexed 11 entries with a 4-bit slot, now picks
the cell through a bounded loop, so no reader can take it as a read past the
end. The entry is removed and the rtl check proves every register and macro
input (run record RTL reading of the ingress writer).

C-2, announcements in a cut period. The end of a cut period keeps P and the
current and next counts, and the next period announces them again, so no
count is used before a full period has announced it (specification, section
Period catch-up). Five runs failed on the RTL before the fix, on exactly the
new checks and those whose model changed (run record Announcements in cut
periods and the flush of an enabled flow).

C-3, the flush of an enabled flow. A CTRL write with flush gets ERROR while
the flow is enabled or when it sets enable. ``flush_enabled_refused`` failed
on the RTL before the fix ("write of 00300003 to 8b0 got OKAY, expected
ERROR").

C-4, back pressure on the client bus. The conditions that hold ``cli_ready``
low were each driven, but no port sequence found takes the ingress word FIFO
past one word: the credit rule keeps a spare cell ready for each credited
first word, and the buffer manager takes an enqueue within a few cycles. The
specification now gives the reason for the FIFO's depth, and credit case 2
is shown to be impossible at the ports (run record Back pressure on the
client bus and the last survivors).

C-5, surviving mutants. Run ``period_gap`` stops ``fr_period`` for 8,215
slots, and the lanes' late-count saturation is now caught.

C-6, the buffer manager's pipeline. A checker bound to the pipeline signals
counts each model counterexample's interleaving and checks its outcome, and
checks the one-cycle fill update through the same-flow bypass
(``make bufmgr-checks``).

Before and after
----------------

Mutants
-------

The RTL changes made sign-off draw its mutants again. The bench, coverage and
mutant groups on the closure RTL (``--only lock,design,bench,coverage,mutants``)
caught 29 of 30 over all modules and 14 of 20 in control logic, at the limit
of 70%. One of the control survivors, the lanes' ``core_seen`` set by any
container, was real: no run had a slot with ``fr_period`` find the FIFO empty
after a line reset and before the first core container. Run ``resets`` now
holds the core in reset across such a slot (``line_reset_period_hold``), and
the mutant's patch (``tests/cases/lane_core_seen_any_slot.patch``) fails the
run::

    BENCH ERROR 709950.5 ns [period_start_hold] period-start container at a
    slot without fr_period, with the hold not released

The other survivors are argued here or in the record Back pressure on the
client bus and the last survivors:

- ``u_ahb.bus_wdata`` loaded in every state but DECODE. The load then comes
  one ``hclk`` cycle after ``bus_req`` rises, while ``hreadyout`` is still low
  and AHB-Lite holds ``hwdata``. The core takes the data on the third core
  edge after the request, at least 24 ns later, so the mutant writes the right
  value whenever the core period is above half the ``hclk`` period. A copy of
  the mutant showed no error at 12 and 11 ns and errors at 9 and 7 ns.
- The ingress FIFO's entry-1 load with ``in_valid`` inverted. Entry 1 is
  loaded only when a word arrives while the FIFO holds one that is not taken,
  and a stray load goes beyond ``fifo_count`` where nothing reads it. The
  testbench never holds a second word (section C-4 above).
- The buffer manager's ``write_en`` at ``OP_WRITE``, the assembler's
  ``release_count == 0`` and the rate controller's ``state == R_HAND``, and
  the lanes' ``streaming`` condition over all modules: unchanged from the
  record Back pressure on the client bus and the last survivors.

============================================ ============== ==============
Figure                                       Before         After
============================================ ============== ==============
``[[retimed]]`` entries                      1              0
rtl check, registers differing               83 of 7,578    0 of 7,658
rtl check, macro inputs differing            12 of 481      0 of 481
Announcement lost in a cut period            yes            no
Flush of an enabled flow                     OKAY           ERROR
Testbench runs                               11             12
Mutants caught, all modules                  28 of 30       29 of 30
Mutants caught, control                      15 of 20       15 of 20
Buffer manager cover counts                  none           12, each
                                                            required where
                                                            it is hit
Synthesized cells (sign-off size)            31,562         31,761
Standard cells routed                        36,748         37,024
Utilization                                  45.04%         45.02%
Sign-off setup, func ss                      +0.200 ns      +0.201 ns
Sign-off hold, func ff                       +0.104 ns      +0.114 ns
core_clk skew, insertion at ss (own check)   0.443, 2.782   0.288, 2.990
Lane window at ss                            -0.183..-0.097 -0.195..-0.097
Power at tt, workload                        113.5 mW       113.1 mW
============================================ ============== ==============

The before column is the whole sign-off at commit 2310948, the after column
the whole sign-off of ``make signoff`` at commit e4e8755 (run record Release
1.0 sign-off) and the own checks of the same run. On the new draw the control
score was 14 of 20 before the ``core_seen`` check and 15 of 20 after it.

What was not checked
--------------------

- The FIFO never holds a second word in any run, so its shift path and
  credit case 2 are not exercised.
- The rate controller's demand after a cut period and the first containers
  in period 3 after a cut first period are in the reference model only.
- The buffer manager checker runs outside sign-off, which refuses a bind.
