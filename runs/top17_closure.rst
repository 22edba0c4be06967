Report FIFO ready, the last ECO round and two Liberty revisions (top-16, top-17)
================================================================================

Top-14 signed off, but the project's flat timing check missed setup by
0.062 ns in the functional mode at the slow corner, from the report
stream's ``rpt_ready`` input to ``u_report_fifo.wr_ready`` and
``level[8]``. Synthesis had folded the pop into the carry chains of
``level + 1`` and ``level - 1``, so ten gates followed the port::

    rpt_ready (in)                        6.97
    input40/X (sg13g2_buf_8)              7.09
    ...  and2, nand3, nor2, and2, nand3, nor2, a21o, o21ai, xor2
    u_report_fifo.wr_ready$_DFF_PN0_/D    9.59   slack -0.06 (VIOLATED)

RTL change (review table F4)
----------------------------

The FIFO keeps ``level + 1`` and ``level - 1`` in registers of their own,
so ``rpt_ready`` only drives the final selects. Yosys proved the new module
sequentially equivalent to the old one (``equiv_simple`` and
``equiv_induct``, 194 of 194 cells), and found a wrong reset value of
``level_down`` unproven. The top's bench, coverage and mutants passed with
the same three survivors. The lane did not change.

Top-16 was the top rebuilt from synthesis around lane-18 (commit
``39be6f8``). The ``rpt_ready`` paths left the worst lists. Sign-off read
-0.052 ns on a new path, from ``u_fitter.sample_index_reg[3]`` to
``u_fitter.sample_level[8]``, and the flat check -0.24 ns on the same path.

The last ECO round
------------------

The path ran through a fanout buffer of size 1 that drove nine loads::

    fanout5626/X  (sg13g2_buf_8)    61 fF   0.18 ns
    fanout5642/X  (sg13g2_buf_1)   121 fF   0.64 ns   slew 0.76 ns

The third ECO round's ``repair_design`` had placed it. Nets that a round
creates carry no extracted parasitics, so repair sized the buffer on
wire-load estimates and took the smallest one, and no later round judges
that round's buffers. The round now keeps ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out of its repairs, and its weak-driver rule also turns a
size-1 buffer of an earlier round on a failing path into an
``sg13g2_buf_8``. The round is a make stage of its own (6_3_eco from
6_3_eco_2), so top-17 is top-16 from 6_3_eco_2 on. A trial with the resizing
alone read -0.231 ns in the flow, because ``fanout5642`` did not exist
before that round.

Two Liberty revisions
---------------------

Sign-off and the flat check read the same netlists and the same extracted
parasitics, but not the same standard-cell Liberty. Sign-off reads the
flow platform's copy (revision 0.1.3, June 2025). The flow and the project's
own checks read the PDK's own files in ``$PDK_ROOT`` (revision 0.1.4,
November 2025), whose slow-corner delays are about 3% longer on these
paths. The flat check run on top-16 with each revision settles it:

.. list-table::
   :header-rows: 1

   * - ``u_fitter.sample_level[8]``, top-16, func, slow
     - slack (ns)
   * - sign-off (top with the lane's views, revision 0.1.3)
     - -0.052
   * - flat, revision 0.1.3
     - -0.05
   * - flat, revision 0.1.4 (the check as committed)
     - -0.24
   * - flow, final stage (top alone, revision 0.1.4)
     - -0.235

The hierarchy adds nothing here. The whole difference is the library
revision, so the flat check now fails where the top alone fails with the
PDK's own library.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-14
     - top-16
     - top-17
   * - flow, final, setup WNS (ns)
     - +0.056
     - -0.235
     - -0.116
   * - sign-off setup, func, slow (ns)
     - +0.172
     - -0.052
     - +0.070
   * - sign-off hold, func, fast (ns)
     - +0.065
     - +0.064
     - +0.064
   * - flat check, worst setup (ns)
     - -0.062 (``rpt_ready``)
     - -0.24 (``sample_level``)
     - -0.116 (``u_mult_2.sum_row[18]``)
   * - top cell area (um2)
     - 632,972
     - 636,765
     - 636,858

Top-17's sign-off failed only ``rebuilt`` (30 checks passed), because the
committed views of the top were still top-14's. They are replaced by
top-17's.

What is still open
------------------

The flat check misses by 0.116 ns on three endpoints of the fitter's
multipliers, from ``select_10`` and ``select_6`` through the operand
selects to ``u_mult_2.sum_row[18]`` and ``u_mult_1.sum_row[15]``,
``[17]``. The path carries size-1 and size-2 fanout buffers that the
placement stage's repair placed (``fanout2571``, ``sg13g2_buf_1``, 0.34 ns;
``fanout1088``, ``sg13g2_buf_1``, 0.31 ns). The sign-off configuration was
not switched to revision 0.1.4, which would make sign-off fail by the same
amount.

Trial top-18t kept ``sg13g2_buf_1`` out of every repair of the top, from
placement to the ECO rounds (flow of commit ``ab5b608`` with that setting,
not committed). Placement read -1.453 ns against -1.659 ns, but global
routing -0.915 ns against -0.710 ns, and the cell area grew by 10,761 um2
(1.7%). The flow's final stage read -0.084 ns on ``u_mult_2.sum_row[18]``
alone (TNS -0.084 ns), against -0.116 ns in top-17, so the flat check
would still fail with revision 0.1.4. The trial was not signed off and is
not kept. The next step is in the RTL: the multipliers' operand selects
and first adder rows share one cycle.

A clean clone of commit ``39be6f8`` built the same top-16 in parallel
(``make`` from an empty build folder). Its figures equalled top-16's at
every stage up to 6_3_eco_1, where it was stopped to free the cores.
