Release 1.0 (commit d30d916)
============================

Release 1.0 is commit ``d30d916``, the RTL of ``39be6f8`` with the flow of
``ab5b608`` and the views and sign-off record of top-17. It was built and
signed off from a clean clone of that commit, beside the locked limits,
with no build folder and an empty home directory, on this machine
(15 cores, 47 GB) at the Makefile's thread counts (FLOW_THREADS=4 for every
stage, ROUTE_THREADS=8 for detailed routing and the ECO rounds)::

    git clone ... main && cd main && git checkout d30d916
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make signoff SIGNOFF_FLAGS=--release
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check

Other runs shared the machine during ``make`` (the trial top-18t and one
CI run), so its time is an upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 4,515 s (75 min)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 1,284 s (21 min)
     - lrx_lane SIGNOFF PASS (30 checks), lrx_top SIGNOFF PASS (32 checks),
       own checks 5 passed and 1 failed (``flat_timing``, -0.116 ns), so make exits 2
   * - ``make views-check``
     - about 2 min
     - PASS, manifest committed as ``views/MANIFEST.txt``

The first sign-off attempt passed ``--release --record``, as the Makefile's
comment then said, and the command refused both levels (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``). The record had been written in top-17's own run, so the release
run compares with it, and the comment now says ``--release``.

Figures against the record
--------------------------

The release run rebuilt every stage, and its figures equal those of the
runs lane-18 and top-17 that the README's targets table gives, to the
digits that the command prints. The ``record`` check passed at both levels
(17 of 17 figures).

.. list-table::
   :header-rows: 1

   * - figure
     - README (lane-18, top-17)
     - release run
   * - lane setup, hold (ns)
     - +0.644, +0.073
     - +0.64361, +0.073004
   * - top setup, hold (ns)
     - +0.070, +0.064
     - +0.06997, +0.064259
   * - synthesized cells, lane and top
     - 14,840 and 24,879
     - 14,840 and 24,879
   * - cell area, top (um2)
     - 636,858
     - 636,860 (6.3686e+05 as printed)
   * - power, lane and top (mW)
     - 24.98 and 156.77
     - 24.983 and 156.77
   * - flat check, worst setup and hold (ns)
     - -0.116, +0.055
     - -0.116, +0.055
   * - Gray spread, worst (ns)
     - 0.579
     - 0.579
   * - core insertion, skews (ns)
     - 3.677, 0.506, 0.716
     - 3.677, 0.506, 0.716
   * - utilization
     - 51.2%
     - 51.2%

Every stage figure that ``runs.csv`` holds for lane-18 (from placement on)
and for top-16 and top-17 equalled the release build's. The committed Gray
bus and clock-tree reports (``gray_spread_report.txt``,
``clock_tree_report.txt``) and the views manifest come from this run. The
two reports say "dirty tree" because ``make picture`` had redrawn
``doc/layout_top.png`` in the clone before the sign-off run; no other file
differed from the commit. The new layout pictures of the top are from the
same databases.

What was not checked: the GDS files and netlists were not compared byte
for byte with top-17's, and the pictures are not compared at all.
