Multiplier operands and the report FIFO's count (top-19, top-20)
================================================================

Release 1.0 (lane-18, top-17) signed off at both levels, but the project's
flat timing check missed setup by 0.116 ns (TNS -0.197 ns) in the
functional mode at the slow corner. The three endpoints were in the
fitter's multipliers, from the registered operand selects ``select_10`` and
``select_6`` through their fanout buffers and the operand AND-OR into the
carry-save trees. Each select drove 64 operand gates.

RTL change 1: registered operands (review table F5)
---------------------------------------------------

Each multiplier operand is now a register of its own, loaded with the
AND-OR of the selects' next values and the values that the stage registers
of the old schedule would load. The partial products start from a register,
the products keep their cycles, and the model and the test cases do not
change. ``tb/lrx_fit_operands.tcl`` (``make proofs``) proves the module
equal to release 1.0's with the reset released (12,803 of 12,803
equivalences); a copy with one wrong operand term fails it. Bench,
coverage and mutants passed with the same three survivors.

Top-19 was the top rebuilt from synthesis with this change (commit
``9a2e152``) around lane-18. The multiplier paths left the worst lists, and
the flow's worst slack after the tree rose from -0.679 ns (top-17) to
-0.522 ns. A new path led instead, from ``rpt_ready`` to
``u_report_fifo.level_down[8]``, -0.48 ns at global route and -0.216 ns in
the flow's final timing. Synthesis had folded the pop into the borrow
chain of ``level_down - 1``, seven AND gates in a row, although finding F4
had made ``level - 1`` a register::

    rpt_ready (in)                              6.542
    input40/X (sg13g2_buf_8)                    6.661
    ... nand2, buf_16, nor2, buf_8, and3
    ... and2 x 6 (the borrow chain)             9.478
    ... nor3, a221oi
    u_report_fifo.level_down[8]$_DFFE_PN1P_/D   9.700   slack -0.550 (top-19, tree built, placement parasitics)

RTL change 2: the report FIFO's count
-------------------------------------

Wherever the pop selects an adder's result, synthesis may fold it into the
adder's carry chain, because it does not know that ``rpt_ready`` arrives
late. The FIFO now keeps ``count``, the level plus the last cycle's pop,
and ``pop_q``, that pop. The count's adder sees only registers and the
accept; ``level`` is ``count - pop_q``; and ``wr_ready`` follows bit 8 of
the level after the cycle, formed from registers both with and without a
pop and selected by the pop. Synthesised alone, the FIFO has no path from
``rpt_ready`` to the count, and 2.2 ns of slack from ``rpt_ready`` to
``wr_ready``. ``tb/lrx_report_fifo_count.tcl`` proves the new FIFO equal to
the one before F4 (191 of 191) and release 1.0's equal to that one too
(218 of 218); a full flag that ignores the pop fails it. Bench, coverage
and mutants passed with the same three survivors.

Top-20 is the top rebuilt from synthesis with both changes (commit
``2586a02``) around lane-18; the lane did not change and was signed off
again from the same commit.

.. list-table:: Flow figures, worst setup slack at the slow corner in ns
   :header-rows: 1

   * - stage
     - top-17
     - top-19
     - top-20
   * - placed
     - -1.659
     - -1.202
     - -1.156
   * - trees built
     - -0.679
     - -0.522
     - -0.026
   * - global route, after its repair
     - -0.710
     - -0.483
     - -0.734
   * - final, extracted
     - -0.116
     - -0.216
     - +0.185
   * - synthesised cells
     - 24,879
     - 24,751
     - 24,877

The global-route figure of top-20 is read after that stage's repair, which
strung ``rebuffer`` cells in a row on the E-step's ring step (``ring_d[0][0]``
to ``ring_e[3][7]``, about 0.11 ns each); the first ECO round found that
chain 38 cells long. The first
ECO round removes such chains and repairs again, as it did here. The
criterion of -0.36 ns at global route is therefore still missed, and the
cause is now known: the global-route stage does not remove the chains that
its own repair makes.

Sign-off and own checks of top-20
---------------------------------

Sign-off ran from commit ``faf628c``, which adds top-20's timing views to
``views/`` and empties ``signoff/pending``; its RTL and flow are those of
``2586a02``. The lane was signed off again from the same checkout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/lrx_lane.toml --record``
     - SIGNOFF PASS, 29 passed; setup +0.64361 ns, hold +0.073004 ns, as lane-18
   * - ``signoff run signoff/lrx_top.toml --record``
     - SIGNOFF PASS, 31 passed; setup +0.30208 ns
       (``u_report_fifo.g_sram[1]`` to ``pin_data_q[43]``), hold +0.06451 ns,
       power 155.57 mW, IR drop 0.137%, 24,870 synthesised cells
   * - ``flat_timing``
     - PASS: func slow setup +0.185 ns, hold +0.152 ns; func fast setup
       +2.091 ns, hold +0.051 ns; shift slow +4.243 / +0.152 ns; shift fast
       +6.101 / +0.051 ns
   * - ``clock_tree``
     - PASS: core insertion at most 3.658 ns, skew 0.506 ns in a lane and
       0.714 ns across the hierarchy; rx insertion 1.485 ns, skew 0.161 ns
   * - ``gray_spread``
     - PASS: worst spread 0.577 ns, datapath 0.574 ns
   * - ``utilization``
     - PASS: 51.0%
   * - ``scan_shift``, ``four_state``
     - PASS

The first top sign-off of top-20 ran beside the lane's and failed two
checks for reasons outside the design: ``lvs``, because the lane had not
yet been signed off when the top's LVS looked for its result, and
``rebuilt``, because the committed views of the top were still top-17's.
Both passed in the second run, after the lane's sign-off and with the new
views committed.

The worst setup path of the top is now an SRAM read into the report
FIFO's pin register (+0.302 ns); the fitter's first is the new operand
register ``m2_a[7]`` from ``step14_v[8]`` (+0.332 ns). ``rpt_ready`` to
``wr_ready`` meets by 1.557 ns at the typical corner and is not among the
ten worst at the slow corner. The ten worst of each kind are in
``top20_paths.rst``.
