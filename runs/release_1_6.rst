Release 1.6
===========

Release 1.6 is lane-26's RTL and flow, unchanged, and top-31: the deskew
control's pairing of markers with trigger edges, and channels of seven rows
between the lanes. It was built and signed off in a clean clone on this
machine (15 cores, 47 GB), with the locked limits beside the clone, at the
Makefile's thread counts (FLOW_THREADS=4 for every stage, ROUTE_THREADS=8
for detailed routing and the ECO rounds).

The lane
--------

The lane's RTL and scripts did not change, and its build in the clone gave
lane-26 again: the same figures at every stage and a final database whose
SHA-256 begins with ``13da80b341ec``, as in release 1.5. The global-route
stage's script changed during the build (below), so the lane ran again from
that stage and gave the same database a second time, because the lane
removes no rebuffer chain there.

Runs of the top
---------------

The top's RTL changed three times while it was built, because each review
round of the pairing rule (review table T2) found a case that still shifted
later shots. Each time the run was stopped and the top started again from
synthesis.

top-31a, at the first form of the rule (``42159a3``), crashed in the
global-route stage while it removed rebuffer chains::

    rebuffer chain of 15 after _20372_
    rebuffer chain of 6 after _28102_
    rebuffer chain of 11 after _29014_
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Release 1.5's tops had found no chain there. On routed estimates the
resizer reroutes each merged net inside its own incremental bracket, and the
router crashed when a net that the setup repair had made after the last
routing was destroyed. The stage now removes the chains on placement
estimates, since every net is routed again after the removal, and goes back
to routed estimates when there was nothing to remove (``a03d3a7``,
``3bbf848``). With that, top-31a removed its chains and reached
-0.152 ns at global route. top-31b (``4cc0e6d``) and top-31c
(``00a0e2e``) reached -0.173 ns and -0.191 ns there, and both were stopped
in detailed routing for the next form of the rule.

top-31 (``622b15d``), at the rule's last form, went through to the views.
Its tree stage read -0.429 ns and its global route -0.422 ns, both on one
path from the ``rpt_ready`` port into the report FIFO's ``wr_ready``, whose
last gate (an ``xnor2_1``) drove 0.09 pF at 1.18 ns of slew; routing and
the ECO rounds took the top to +0.177 ns of setup and +0.055 ns of hold.
The recording sign-off passed the lane (28 passed), but failed the top's
crossing check::

    FAIL  crossings    9 of 10 items passed, 85 s
            fail reset/core_rst_n: core_rst_n to u_core_reset_sync.reset_stage_reg[0]: stage 1 of 2
            (u_core_reset_sync.reset_stage_reg[0]) must feed one flip-flop of its own clock and nothing
            else, and feeds scan_out[3], u_core_reset_sync.reset_stage_reg

The stitching kept only the ``lrx_sync`` synchronizers' first stages ahead
of their second stages. With the deskew control's new registers the
serpentine of chain 3 ended on the core reset synchronizer's first stage.
The stitching now takes lists of stage names, and the top pairs the reset
synchronizers' ``reset_stage_reg[0]`` and ``[1]`` as well (``3c1e2ac``).
The lane's single pair stitches as before: its floorplan and global
placement ran again and gave the same database (SHA-256 ``a6fd44e82d54``),
so nothing after them ran. The sign-off run was stopped, and the top was
built again from its floorplan as top-32, the release build.

top-32 (``3c1e2ac``) is the release build. Its tree stage and global route
read -0.429 ns and -0.427 ns on the same ``wr_ready`` path as top-31, over
the flow's criterion of -0.36 ns at global route; routing gave +0.116 ns
(hold -0.042 ns), and the ECO rounds +0.270 ns and +0.059 ns.

Sign-off
--------

The clone had the locked limits copied beside it only after the first
recording run had started, so that run read ``lock`` as N/A; it was
stopped at top-31's crossing failure, and its records were not kept. The
runs that count::

    signoff run signoff/lrx_lane.toml --release     # at 3c1e2ac: SIGNOFF PASS, 30 passed, record included (11 min)
    signoff run signoff/lrx_top.toml --record       # at 885481e: 30 passed, goals failed (23 min)
    make checks                                     # 7 passed
    make views-check antenna-strict leakage picture power-workload   # block 119.45 mW on workload

The lane's database is release 1.5's, so its recorded figures held. The
top's run failed one item::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 6.8142e+06 (at most 6.81e+06)

The floorplan script adds the lanes' height, the channels and the strips,
2,974.86 um, and rounds the sum up to whole rows of 3.78 um. With the
channels of seven rows the floating-point sum came out a hair above 787
rows, so the die is 788 rows (2,978.64 um) high, one row more than release
1.5's, and its area 6,814,175 um2 against the outline's 6,810,000. The
rounding needs a small tolerance; the top was not laid out again in this
release, and the item stands in ``signoff/pending``. With an item open, no
``--release`` run of the top was made.

Figures
-------

The final databases' SHA-256 begin with ``13da80b341ec`` (lane, as in
release 1.5) and ``7afc45285069`` (top).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (lane-26, top-30)
     - release 1.6 (lane-26, top-32)
   * - top setup (func, slow), shift setup, hold (fast) (ns)
     - +0.152, +5.552, +0.038
     - +0.225, +5.572, +0.059
   * - flat, setup and hold (ns)
     - +0.152, +0.026
     - +0.238, +0.052
   * - power, block on ``lane_clock`` (mW)
     - 169.83
     - 169.83 (top's own cells 50.01)
   * - core insertion, skew in a lane, across the hierarchy (ns)
     - 3.855, 0.404, 0.641
     - 3.771, 0.404, 0.606
   * - Gray spread, worst of 24 (ns)
     - 0.798
     - 0.790
   * - IR drop, top (%)
     - 0.180
     - 0.219
   * - hold buffers in the top
     - 277
     - 275
   * - cells, top synthesized and placed
     - 24,838 and 32,570
     - 24,999 and 32,779
   * - utilization
     - 51.96%
     - 51.94%
   * - die
     - 2,287.68 x 2,974.86 um
     - 2,287.68 x 2,978.64 um
   * - channels between the lanes
     - 30.24 um
     - 26.46 um

The stricter antenna deck on the top's GDS found no net above the ratio of
200 (release 1.5: one at 209.9). Not run: a ``--release`` run of the top,
and ``make proofs``, whose proofs cover the lane's units and the fitter,
none of which changed.
