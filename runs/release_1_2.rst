Release 1.2 (commit 216ae9d)
============================

Release 1.2 is commit ``216ae9d``: the RTL and flow of lane-19 and top-21
(spare cells, the ``ID`` register, rebuffer chains removed at global route),
sign-off on the PDK's standard-cell Liberty, the hand-off SDCs written by
OpenSTA, the top's LEF with the keep-out open, and their documents. It was
built and signed off from a clean clone on this machine (15 cores, 47 GB),
with the locked limits beside the clone, at the Makefile's thread counts
(FLOW_THREADS=4 for every stage, ROUTE_THREADS=8 for detailed routing and
the ECO rounds)::

    git clone ... main && cd main && git checkout 9798c98
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk TERM=xterm make
    git checkout 216ae9d
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk TERM=xterm make signoff SIGNOFF_FLAGS=--release
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check

``make`` ran on ``9798c98`` because it was started while the documents
were written. The commits between ``9798c98`` and ``216ae9d`` change only
``README.md``, ``doc/``, ``runs/``, ``views/MANIFEST.txt`` and the picture
script, which no make stage reads, so after the checkout no stage was rerun
(every stage checksum was unchanged) and the sign-off run read the
databases that ``make`` had built. The project's own checks on top-21 and a
CI run shared the machine during the first half hour of ``make``, so its
time is an upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 3,690 s (62 min)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 1,194 s (20 min)
     - lrx_lane SIGNOFF PASS (30 passed), lrx_top SIGNOFF PASS (32
       passed), ``lock`` and ``record`` among them at both levels, own
       checks 7 passed, exit 0
   * - ``make views-check``
     - 94 s
     - PASS, manifest committed as ``views/MANIFEST.txt``

Figures against the record
--------------------------

The ``record`` check passed at both levels. The release build's stage
figures equal top-21's and lane-19's in ``runs.csv`` (top final: cell area
629,673 um2, worst setup +0.226 ns, hold +0.053 ns), and the final
databases that sign-off wrote have the same SHA-256 as those of the
lane-19 and top-21 build (lane ``be85fe02f5b7``, top ``ef501a3db716``,
first twelve digits). The figures of the README and a few more:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-19 and top-21
     - release run
   * - lane setup, hold (ns)
     - +0.491, +0.050
     - +0.491071, +0.050245
   * - top setup, hold (ns)
     - +0.226, +0.046
     - +0.225826, +0.046318
   * - synthesized cells, lane and top
     - 14,840 and 24,838
     - 14,840 and 24,838
   * - placed cells, lane and top
     - 20,217 and 32,540
     - 20,217 and 32,540
   * - power, top (mW)
     - 156.76
     - 156.76
   * - IR drop, lane and top
     - 0.094%, 0.164%
     - 0.094%, 0.164%
   * - flat check, worst setup and hold (ns)
     - +0.226, +0.054
     - +0.226, +0.054
   * - Gray spread, worst (ns)
     - 0.560
     - 0.560
   * - core insertion, skews (ns)
     - 3.685, 0.523, 0.760
     - 3.685, 0.523, 0.760
   * - utilization
     - 51.3%
     - 51.3%
   * - spare cells, lane and top
     - 216 and 351
     - 216 and 351

The committed Gray bus and clock-tree reports (``gray_spread_report.txt``,
``clock_tree_report.txt``) and the views manifest now come from this run,
whose checkout was clean. Against the lane-19 and top-21 build they differ
only in their commit and time stamps.

What was not checked: the GDS files and netlists were not compared byte
for byte with those of the lane-19 and top-21 build (only the final
databases' checksums), ``make antenna-strict`` was not repeated on the
release build (it ran on top-21's GDS, whose database is the same), and
the pictures are not compared at all.
