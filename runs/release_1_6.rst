Release 1.6
===========

Release 1.6 is lane-26's RTL and flow, unchanged, and top-33: the deskew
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

top-32 (``3c1e2ac``) read -0.429 ns and -0.427 ns at its tree stage and
global route on the same ``wr_ready`` path as top-31, over the flow's
criterion of -0.36 ns at global route; routing gave +0.116 ns (hold
-0.042 ns), and the ECO rounds +0.270 ns and +0.059 ns. Its recording
sign-off failed the die-area goal (below), so the floorplan's rounding was
mended (``5210337``) and the top was laid out again from its floorplan.

top-33 (``5210337``) is the release build, with the die 787 rows high.
The lanes keep their distance from the north edge, and the south strip is
one row lower than top-32's. Its tree stage read -0.678 ns on the deskew
control's ``entry_code``, and its global route -0.413 ns on the fitter's
multiplier operand ``m1_a`` (``wr_ready`` -0.34 ns), again over the
criterion. Routing gave -0.236 ns (hold -0.010 ns), the first ECO round
+0.021 ns and the second +0.214 ns, with hold at +0.051 ns; the last round
found nothing to repair.

======  ==========  ======  ======  =======  =======  =========  =======
run     floorplan   place   tree    groute   route    ECO 1      final
======  ==========  ======  ======  =======  =======  =========  =======
top-32  788 rows    -2.003  -0.429  -0.427   +0.116   -0.009     +0.270
top-33  787 rows    -2.136  -0.678  -0.413   -0.236   +0.021     +0.214
======  ==========  ======  ======  =======  =======  =========  =======

The table gives setup slack in ns at each stage's end, from the runs table.

Sign-off
--------

The clone had the locked limits copied beside it only after the first
recording run had started, so that run read ``lock`` as N/A; it was
stopped at top-31's crossing failure, and its records were not kept. The
runs that count::

    signoff run signoff/lrx_lane.toml --release     # at 3c1e2ac: SIGNOFF PASS, 30 passed, record included (11 min)
    signoff run signoff/lrx_top.toml --record       # top-32 at 885481e: 30 passed, goals failed (23 min)
    signoff run signoff/lrx_top.toml --record       # top-33 at f7e253a: 30 passed, goals failed on the pending row
    signoff run signoff/lrx_lane.toml --release     # at e0baf11: SIGNOFF PASS, 30 passed, record included
    signoff run signoff/lrx_top.toml --release      # at e0baf11: 31 passed, record failed (file not committed)
    signoff run signoff/lrx_top.toml --release --out build/signoff_release/lrx_top
                                                    # at 2a8ac56: SIGNOFF PASS, 32 passed, record included
    make checks                                     # 7 passed
    make signoff SIGNOFF_FLAGS=--release            # at 0c2a042: lrx_lane SIGNOFF PASS (30 passed),
                                                    # lrx_top SIGNOFF PASS (32 passed), own checks 7 passed
    make views-check antenna-strict leakage picture power-workload   # block 119.56 mW on workload

The lane's database is release 1.5's, so its recorded figures held.
Top-32's recording run failed one item::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 6.8142e+06 (at most 6.81e+06)

The floorplan script adds the lanes' height, the channels and the strips,
2,974.86 um, and rounds the sum up to whole rows of 3.78 um. With the
channels of seven rows the floating-point sum came out a hair above 787
rows, so the die was 788 rows (2,978.64 um) high, one row more than
release 1.5's, and its area 6,814,175 um2 against the outline's 6,810,000.
The rounding now takes a tolerance of 1e-6 rows. The width keeps the one
site that its own sum rounds to, as in every earlier release, because the
integration notes give that outline.

Top-33's recording run read a die area of 6,805,528 um2 and failed goals
only on the pending row, which had nothing left to excuse::

    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row lrx_top:goals:die_area_um2: remove the row

The row was removed. The first ``--release`` run of the top failed its
record, because the commit that removed the row had left the new
``runs/signoff.csv`` out, so it compared with top-32's figures
(``excepted_endpoints: 2916, recorded as 2922``). With the file committed
(``2a8ac56``) the top read SIGNOFF PASS; that run wrote into a folder of
its own so that the own checks, which read sign-off's folder, could run
beside it on the earlier run's extraction of the same database. Once the
documents were brought up to top-33, ``make signoff
SIGNOFF_FLAGS=--release`` ran both levels and the own checks again in the
clone at ``0c2a042``, whose make inputs are those of the tagged commit,
and every one passed with the same figures. ``.ci/run`` passed on that
commit in a clean clone with an empty home folder (3 passed, 31 min).

Figures
-------

The final databases' SHA-256 begin with ``13da80b341ec`` (lane, as in
release 1.5) and ``183dd7f8020a`` (top-33; top-32's began with
``7afc45285069``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (lane-26, top-30)
     - top-32
     - release 1.6 (lane-26, top-33)
   * - top setup (func, slow), shift setup, hold (fast) (ns)
     - +0.152, +5.552, +0.038
     - +0.225, +5.572, +0.059
     - +0.214, +5.546, +0.051
   * - flat, setup and hold (ns)
     - +0.152, +0.026
     - +0.238, +0.052
     - +0.164, +0.051
   * - power, block on ``lane_clock`` (mW)
     - 169.83
     - 169.83 (top's own cells 50.01)
     - 169.94 (top's own cells 50.12)
   * - power, block on ``workload`` (mW)
     - 119.46
     - 119.45
     - 119.56
   * - core insertion, skew in a lane, across the hierarchy (ns)
     - 3.855, 0.404, 0.641
     - 3.771, 0.404, 0.606
     - 3.793, 0.404, 0.679
   * - Gray spread, worst of 24 (ns)
     - 0.798
     - 0.790
     - 0.792
   * - IR drop, top (%)
     - 0.180
     - 0.219
     - 0.272
   * - clock slew at the top's registers (ps)
     - not recorded here
     - 116.7
     - 122.8
   * - hold buffers in the top
     - 277
     - 275
     - 215
   * - cells, top synthesized and placed
     - 24,838 and 32,570
     - 24,999 and 32,779
     - 24,999 and 32,718
   * - utilization
     - 51.96%
     - 51.94%
     - 51.99%
   * - die
     - 2,287.68 x 2,974.86 um
     - 2,287.68 x 2,978.64 um
     - 2,287.68 x 2,974.86 um
   * - channels between the lanes
     - 30.24 um
     - 26.46 um
     - 26.46 um

The stricter antenna deck on the top's GDS found no net above the ratio of
200 in top-32 (release 1.5: one at 209.9). In top-33 it found one at 200.2
(``u_apb_regs.cfg_thr_offset[55]``, 197.8 of it on Metal2, into the scan
input of ``u_apb_regs.cfg_shot_words[22]``), within the 220 that the check
lets stand; sign-off's own antenna check passed. Not run: ``make proofs``,
whose proofs cover the lane's units and the fitter, none of which changed.
