Release 1.4
===========

Release 1.4 is the RTL and flow of lane-24 and top-27: release 1.3's RTL,
power and drop signed off on the ``lane_clock`` run, the lane's clock gates
and SRAMs joined to its register tree with leaves sized by slew, spare
flip-flops clocked on their leaves, the top's clock delay derived at its
tree stage, a buffer for each top SRAM clock pin, and the report FIFO
proof that compares the words written into its SRAMs. It was built and
signed off from a clean clone on this machine (15 cores, 47 GB), with the
locked limits beside the clone, at the Makefile's thread counts
(FLOW_THREADS=4 for every stage, ROUTE_THREADS=8 for detailed routing and
the ECO rounds)::

    git clone ... main && cd main && git checkout d873e52
    make
    git pull ... main          # to 02ef79d, during make
    make signoff
    env -i PATH=$PATH HOME=$(mktemp -d) PDK_ROOT=/opt/pdk make views-check

The power goal is listed in ``signoff/pending`` after three attempts
(``power_1_4.rst``), so the release ran ``make signoff`` without
``--release``, which would fail on an open item. ``make`` ran on
``d873e52``. The commits from ``d873e52`` to ``02ef79d`` change only
``README.md``, ``doc/``, ``runs/`` and ``views/MANIFEST.txt``, which no make
stage reads, and the pull brought the top's sign-off record into
``runs/signoff.csv`` before the sign-off run compared against it. The
sign-off and own checks of lane-24 and top-27 and a CI run shared the
machine during ``make``, so its time is an upper figure.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make``
     - 3,552 s (59 min)
     - both levels to GDS and the hand-off views, exit 0
   * - ``make signoff``
     - 2,213 s (37 min)
     - lrx_lane SIGNOFF PASS (30 passed), lrx_top SIGNOFF OPEN (31 passed, the power goal open), ``record`` included at both levels, own checks 7 passed, exit 0
   * - ``make views-check``
     - 96 s
     - PASS

The counts of passed checks differ between runs of one level because
``record`` passes only where the run compares its figures with
``runs/signoff.csv``: a ``--record`` run writes them instead and reads
N/A there. The ``--record`` runs of lane-24 and top-27 read 29 passed
each, and top-27's also failed ``levels``, because the lane's run then on
disk had been made with the gated top's RTL, which the lane's testbench
reads. With the lane's run repeated, ``levels`` passed (``--only
levels``), and the release run, which signs off the lane first, passed it
too: 30 at the lane and 31 at the top.

Figures against the record
--------------------------

The final databases that sign-off wrote have the same SHA-256 as those of
the lane-24 and top-27 build (lane ``744368c72215``, top ``c567f399d45a``,
first twelve digits). The figures of the README and a few more:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-24 and top-27
     - release run
   * - lane setup (worst mode, shift), hold (ns)
     - +0.143, +0.052
     - +0.142488, +0.051468
   * - top setup, hold (ns)
     - +0.176, +0.040
     - +0.17622, +0.040034
   * - power, lane and block on ``lane_clock`` (mW)
     - 34.38 and 187.44
     - 34.377837 and 187.44219
   * - synthesized cells, lane and top
     - 14,180 and 24,838
     - 14,180 and 24,838
   * - IR drop, lane and top
     - 0.094% and 0.152%
     - 0.0942% and 0.1518%
   * - clock slew at registers, lane and top (typical)
     - 113.2 and 118.4 ps
     - 113.242 and 118.417 ps
   * - flat timing, setup and hold (ns)
     - +0.176, +0.028
     - +0.176, +0.028
   * - core skew, lane and across the hierarchy (ns)
     - 0.374 and 0.587
     - 0.374 and 0.587
   * - Gray spread (ns)
     - 0.588
     - 0.588

The power goal's row reads::

    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 187.44 (at most 178.5) [open: ...]
    SIGNOFF OPEN lrx_top (not signed off): 31 passed; open: goals; not applicable: frozen, faults

