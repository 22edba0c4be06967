Release 1.3
===========

Release 1.3 is the RTL and flow of lane-23 and top-25: the lane's clock
gates, clock-tree leaves of size 2 at both levels, wire estimates for each
corner, the tree stage's chain removal that keeps two-buffer chains, rows
after routing from the routed extraction, and six buffers ahead of the
top's clock root. It was built and signed off from a clean clone on this
machine (15 cores, 47 GB), with the locked limits beside the clone, at the
Makefile's thread counts (FLOW_THREADS=4 for every stage, ROUTE_THREADS=8
for detailed routing and the ECO rounds)::

    git clone ... main && cd main && git checkout cb472cd
    make
    git pull ... main          # to 172bc6f
    make signoff SIGNOFF_FLAGS=--release
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check

``make`` ran on ``cb472cd`` because it was started while the top's sign-off
record was written. The commits from ``cb472cd`` to the release commit
change only ``README.md``, ``doc/``, ``runs/`` and ``views/``, which no
make stage reads, so after the pull no stage was rerun and the sign-off run read the
databases that ``make`` had built. The top's flow and sign-off runs of
top-25, the stricter antenna check and a CI run shared the machine during
``make``, so its time is an upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 3,112 s (52 min)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 1,210 s (20 min)
     - lrx_lane SIGNOFF PASS (30 passed), lrx_top SIGNOFF PASS (32
       passed), ``lock``, ``record`` and the power goal among them, own
       checks 7 passed, exit 0
   * - ``make views-check``
     - 83 s
     - PASS, manifest committed as ``views/MANIFEST.txt``

Figures against the record
--------------------------

The ``record`` check passed at both levels, and the final databases that
sign-off wrote have the same SHA-256 as those of the lane-23 and top-25
build (lane ``d3dc3b3eb9b6``, top ``a71ac24f5b79``, first twelve digits).
The figures of the README and a few more:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-23 and top-25
     - release run
   * - lane setup, hold (ns)
     - +0.460, +0.053
     - +0.460269, +0.053071
   * - top setup, hold (ns)
     - +0.199, +0.050
     - +0.198727, +0.050276
   * - power, lane and block (mW)
     - 18.37 and 122.79
     - 18.365787 and 122.786878
   * - synthesized cells, lane and top
     - 14,180 and 24,838
     - 14,180 and 24,838
   * - placed cells, lane and top
     - 19,724 and 32,577
     - 19,724 and 32,577
   * - IR drop, lane and top
     - 0.088% and 0.149%
     - 0.0880% and 0.1491%
   * - clock slew at registers, lane and top (typical)
     - 146.9 and 126.6 ps
     - 146.91 and 126.574 ps
   * - flat timing
     - setup +0.199 ns, hold +0.050 ns
     - setup +0.199 ns, hold +0.050 ns
   * - clock tree
     - insertion 4.215 ns, skew 0.480 and 0.712 ns
     - insertion 4.215 ns, skew 0.480 and 0.712 ns
   * - Gray spread
     - 0.650 ns
     - 0.650 ns
   * - utilization
     - 50.8%
     - 50.8%

The Gray and clock-tree reports in ``runs/`` and the views' manifest come
from this clean build. The stricter antenna check (``make antenna-strict``,
worst ratio 219.1 against the 220 that may stand) and ``make leakage`` ran
on the lane-23 and top-25 build, whose databases are the same, and were not
repeated in the clone. CI (``.ci/run`` with an empty HOME, in a clean clone
of ``144e754``) passed in 13 minutes.
