Release 1.1 (commit 9d182bf)
============================

Release 1.1 is commit ``9d182bf``: the RTL and flow of ``2586a02`` with
top-20's views, sign-off record, reports and documents. It was built and
signed off from a clean clone on this machine (15 cores, 47 GB) at the
Makefile's thread counts (FLOW_THREADS=4 for every stage, ROUTE_THREADS=8
for detailed routing and the ECO rounds)::

    git clone ... main && cd main && git checkout faf628c
    HOME=$(mktemp -d) make cases && make
    git checkout 9d182bf
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make signoff SIGNOFF_FLAGS=--release
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check

``make`` ran on ``faf628c`` because it was started while top-20's
documents were written. The commits between ``faf628c`` and ``9d182bf``
change only ``README.md``, ``doc/`` and ``runs/``, which no make stage
reads, so after the checkout no stage was rerun (every stage checksum was
unchanged) and the sign-off run read the databases that ``make`` had
built. ``make`` ran from the shell's own environment with an empty home
directory, the later steps with ``env -i``. Sign-off runs, a CI run and
the top-20 checks shared the machine during ``make``, so its time is an
upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 4,526 s (75 min)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 1,446 s (24 min)
     - lrx_lane SIGNOFF PASS (29 passed), lrx_top SIGNOFF PASS (31 passed),
       own checks 6 passed, exit 0
   * - ``make views-check``
     - 116 s
     - PASS, manifest committed as ``views/MANIFEST.txt``
   * - ``signoff run`` of each level with ``--release``, the locked limits
       beside the clone
     - about 14 min (lane 5, top 9)
     - lrx_lane SIGNOFF PASS (30 passed), lrx_top SIGNOFF PASS (32 passed),
       ``lock`` and ``record`` passed at both levels

In the first sign-off run the locked limits were not beside the clone, so
the command's ``lock`` check had nothing to compare (not applicable at
both levels). Both levels were therefore signed off again with
``--release`` and the locked limits in place (last row), which adds the
``lock`` check and repeats every other one on the same databases.

Figures against the record
--------------------------

The ``record`` check passed at both levels. The release build's stage
figures equal top-20's in ``runs.csv`` (final: cell area 624,313 um2,
worst setup +0.185 ns, hold +0.051 ns), and the sign-off figures equal
those that the README gives:

.. list-table::
   :header-rows: 1

   * - figure
     - README (lane-18, top-20)
     - release run
   * - lane setup, hold (ns)
     - +0.644, +0.073
     - +0.64361, +0.073004
   * - top setup, hold (ns)
     - +0.302, +0.065
     - +0.30208, +0.06451
   * - synthesized cells, lane and top
     - 14,840 and 24,870
     - 14,840 and 24,870
   * - power, top (mW)
     - 155.57
     - 155.57
   * - flat check, worst setup and hold (ns)
     - +0.185, +0.051
     - +0.185, +0.051
   * - Gray spread, worst (ns)
     - 0.577
     - 0.577
   * - core insertion, skews (ns)
     - 3.658, 0.506, 0.714
     - 3.658, 0.506, 0.714
   * - utilization
     - 51.0%
     - 51.0%

The committed Gray bus and clock-tree reports (``gray_spread_report.txt``,
``clock_tree_report.txt``) and the views manifest now come from this run,
whose checkout was clean. The manifest's top files differ in size from
release 1.0's, as the top changed.

What was not checked: the GDS files and netlists were not compared byte
for byte with those of the top-20 build, and the pictures are not
compared at all.
