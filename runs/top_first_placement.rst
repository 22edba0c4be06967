Top: first placement of the RTL
===============================

The top's RTL with the four lanes kept as boxes synthesized to 24,787 cells
with 5,285 flip-flops, against 14,000 cells in the plan. The fitter is most of
the difference. The top was placed against the lanes' views from their placed
database, so every lane figure here is an estimate.

The first placement ended at WNS -2.275 ns and TNS -638.3 ns. Its worst path
ended in a chain of 30 ``rebuffer`` cells (``sg13g2_buf_1``, 0.10 ns each)
that ``repair_timing`` had strung on one net::

     1    0.17    5.55 ^ rebuffer3056/X (sg13g2_buf_1)
     1    0.11    5.66 ^ rebuffer3055/X (sg13g2_buf_1)
     ...
     1    0.10    8.01 ^ rebuffer2919/X (sg13g2_buf_1)

On the same netlist we compared three settings of the setup repair at
placement, from the state after ``repair_design``.

=====================================  =========  ==========  ==========
repair at placement                    WNS (ns)   TNS (ns)    rebuffers
=====================================  =========  ==========  ==========
none                                   -6.741     -1,899.5    0
buffering, at most 5% buffers          -2.061     -633.2      388
sizing and pin swaps only              -3.445     -439.5      0
=====================================  =========  ==========  ==========

Buffering gains worst slack, but its chains hide the logic's own paths in the
reports that go back to the RTL owners, and they are undone after the tree.
The place stage therefore repairs by sizing only. With the fitter's next RTL
(24,634 cells) the top placed at WNS -1.507 ns and TNS -122.2 ns. Every
failing endpoint is in the fitter. The worst families were paths out of
``u_em.sum_reg`` through table lookups (-1.507 ns, 48 endpoints) and the
multipliers' first carry-save rows behind ``u_em.mstep_14`` (-1.475 ns, 25
endpoints). They go back to the fitter's RTL for another pipeline stage.

Utilization on the plan's definition was 53.2% at placement, within the
accepted range of 47 to 55%. Hold, routing overflow and DRC were not measured.
