Clock trees across the hierarchy (lane-18, top-14)
==================================================

The core tree has to reach four lanes and eleven SRAMs through the hierarchy
within 5.1 ns of insertion, with 0.6 ns of skew in a partition and 0.8 ns
across the hierarchy; each rx tree has 4.6 ns and 0.5 ns. Top-12 used 0.760
ns of the 0.8 across the hierarchy. The changes of this round (the fitter's
RTL, a SPEF for each corner, the lane rebuilt with 720 cells fewer) could
have moved it, so the project's own check ``clock_tree`` was run on the
final databases of lane-18 and top-14 with sign-off's parasitics of each
corner (``make checks``). No change was made to the trees themselves.

.. list-table::
   :header-rows: 1

   * - figure (worst of slow and fast)
     - limit
     - lane-17 / top-12
     - lane-18 / top-14
   * - core insertion
     - 5.1 ns
     - 3.72 ns
     - 3.651 ns
   * - core skew in a lane
     - 0.6 ns
     - 0.366 ns
     - 0.506 ns
   * - core skew across the hierarchy
     - 0.8 ns
     - 0.760 ns
     - 0.731 ns
   * - rx insertion
     - 4.6 ns
     - 1.434 ns
     - 1.485 ns
   * - rx skew
     - 0.5 ns
     - 0.122 ns
     - 0.161 ns

The per-lane, top flip-flop and SRAM clock-pin figures are in the check's
report (``build/ownchecks/clock_tree/``) and in ``own_checks.rst``. The skew
in a lane rose from 0.366 to 0.506 ns, which leaves 0.094 ns of the 0.6;
sign-off's own clock check of lane-18 reads 0.160 ns of port skew and
0.486 ns of clock skew. We have not looked for the cause of the rise.
