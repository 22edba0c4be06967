Release 1.5
===========

Release 1.5 is the RTL and flow of lane-26 and top-30: the threshold's two
delay lines and the capture history kept in place and written at a pointer,
the regions of the Gray groups left out of global placement, the lane's
clock script keeping registers off the gate tree and splitting clock nets
over eight loads, the ECO rounds' weak-driver and RSZ-0074 fixes, and the
tree stage's margin of 0.63 ns. It was built and signed off in a clean
clone on this machine (15 cores, 47 GB), with the locked limits beside the
clone, at the Makefile's thread counts (FLOW_THREADS=4 for every stage,
ROUTE_THREADS=8 for detailed routing and the ECO rounds)::

    git clone ... main && cd main        # at 21918d7
    make                                 # pulls to b4d60ce during make, see below
    git pull ... main                    # to 163f0f8, the views of this build
    make signoff SIGNOFF_FLAGS=--record
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check
    make leakage picture antenna-strict power-workload

``make`` did not run through in one go. The lane's first ECO round stopped
twice on RSZ-0074 (``power_1_5.rst``), and the top's last round ended at
-0.045 ns (top-30t). Each time the fix was committed (``eec4e8f``,
``8a78aef``, ``1fafffb``, ``b4d60ce``), pulled into the clone and ``make``
run again, which rebuilt only the stages that read the changed file; every
ECO stage starts from the routed database before it, so no stage kept
anything from the earlier files. The commit of the top's margin
(``2e18bc8``) was pulled before the top's first stage ran. The build is
therefore the one that a clean ``make`` at ``b4d60ce`` gives, and
``163f0f8`` adds only the views that it wrote. Its wall time, 5,723 s from
the clone to the end of the views, includes the stopped runs and a CI run
and other sign-off runs on the same machine, so it is an upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 5,723 s (95 min, with the stops above)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 2,309 s (38 min)
     - lrx_lane SIGNOFF PASS (29 passed), lrx_top SIGNOFF PASS (31 passed), ``record`` N/A at both levels because the run wrote the figures, own checks 7 passed
   * - ``make views-check``
     - about 90 s
     - PASS
   * - ``make antenna-strict``
     - a few minutes
     - PASS, no net above the allowed ratio; worst 209.9 on Metal4 (``net1775``), within the 220 that may stand
   * - ``make power-workload``
     - about 4 min
     - block 119.46 mW on ``workload``

With the recorded figures committed (``9d12828``, which changes only
``README.md``, ``doc/``, ``runs/`` and ``views/MANIFEST.txt``), the clone
was brought to that commit and signed off again with ``make signoff
SIGNOFF_FLAGS=--release`` (1,471 s, 25 min): lrx_lane SIGNOFF PASS (30 passed)
and lrx_top SIGNOFF PASS (32 passed), ``record`` passing at both levels,
and own checks 7 passed. ``signoff/pending`` is empty.

Figures
-------

The final databases' SHA-256 begin with ``13da80b341ec`` (lane) and
``cf13fb48d4d7`` (top).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-26 and top-30
   * - lane setup (func, slow), shift setup, hold (fast) (ns)
     - +0.278, +0.918, +0.052
   * - top setup, shift setup, hold (ns)
     - +0.152, +5.552, +0.038
   * - flat, setup and hold (ns)
     - +0.152, +0.026
   * - power, lane and block on ``lane_clock`` (mW)
     - 29.955 and 169.832
   * - IR drop, lane and top
     - 0.072% and 0.180%
   * - clock slew, lane and top (ps)
     - 116.6 and 120.7
   * - synthesized cells, lane and top
     - 15,569 and 24,838
   * - placed standard cells, lane and top
     - 21,265 and 32,570
   * - mutants caught, lane and top (all, control)
     - 28 of 30, 17 of 20; 29 of 30, 20 of 20
   * - coverage, lane and top (lines, branches)
     - 100%, 99.5%; 99.7%, 99.2%
