Lane-clock run
==============

The bench run ``+test=lane_clock`` shows that the four lanes stay aligned
over a sustained workload when their PHY clocks differ. The lane clocks run
at 125 MHz less 0, 67, 133 and 200 ppm (8.000000, 8.000536, 8.001064 and
8.001600 ns), each at a random phase, with the core clock at 140 MHz. The run
sends 1,025 shots, one every 200 words of lane 0, with records of 160 words.
On 820 shots the earliest and the latest lane's markers are 8 words apart,
and on every fifth shot the spread is drawn between 0 and 8 words. Each
marker is placed at its lane's word nearest the intended time, so a spread
is exact to within one word. Lane 0 sends 205,764 words, and by the last
shot lane 3's marker falls 41 words behind lane 0's in word count, so the
drift has moved the lanes through the whole elastic buffer several times.

Echoes are offered a few percent faster than the fitter takes windows
(248 windows against 239 fits in the time of the shots), so the fitter is
busy from the first window to the last. Every report is compared, in order
and bit for bit, with the reference model's report for its lane. A report
carries its lane, shot sequence number and position, so a window taken in
the wrong shot or at the wrong word fails the run. No window is optional.

Case and settings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - case generator seed
     - 22 (``case_lane_clock`` in ``model/gen_cases.py``)
   * - bench seed
     - ``+verilator+seed+1``, as the sign-off command runs it
   * - shots
     - 1,025, all released, none faulted
   * - windows
     - 248 (lanes 0 to 3: 64, 62, 60, 62)
   * - reports
     - 727, all required
   * - simulated time
     - 1.80 ms (1,794 us at the last program step)
   * - wall time
     - 9.8 s (Verilator 5.046, one thread), against the bench's limit of 30 s
   * - case size
     - about 10 MB, generated before the bench and not committed

The case is generated from the committed generator with
``python3 model/gen_cases.py lane_clock``, which takes about 20 s. The
generator stops if the offered windows fall below the fitter's capacity or
exceed it by more than 10%.

Result
------

The run passes under ``signoff run signoff/lrx_top.toml --only bench``. Its
last lines::

    core cycles per fit 966 over 248 windows
    FIGURE em_iteration_cycles 160
    longest fit 967 core cycles
    reports received 727, optional reports skipped 0, stalled cycles 0
    BENCH PASS

The command's clock probe saw the lane periods as programmed::

    SIGNOFF clock rx_clk0 8.000000 224851
    SIGNOFF clock rx_clk3 8.001600 224806

Every counter is read once at the end, checked against the model and
printed, then read again and checked for 0.

.. list-table:: Counters at the end of the run
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - counter
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``LANEn_SLIPS``
     - 0
     - 0
     - 0
     - 0
   * - ``LANEn_SHORT_RECORDS``
     - 0
     - 0
     - 0
     - 0
   * - ``LANEn_ABORTS``
     - 0
     - 0
     - 0
     - 0
   * - ``LANEn_DROPS``
     - 0
     - 0
     - 0
     - 0
   * - ``LANEn_WINDOWS``
     - 64
     - 62
     - 60
     - 62

.. list-table:: Shared counters at the end of the run
   :header-rows: 1
   :widths: 60 40

   * - counter
     - value
   * - ``SKEW_FAULTS``
     - 0
   * - ``QUEUE_OVERFLOWS``
     - 0
   * - ``MARKERS_NO_SHOT``
     - 0
   * - ``MISSING_MARKERS``
     - 0
   * - ``FITS``
     - 248
   * - ``REPORT_LEVEL``
     - 0
   * - ``PERF_ITER_MAX``
     - 160
   * - ``PERF_FIT_MAX``
     - 967

Before and after
----------------

Until this run the lane clocks were exercised by the ``workload`` run alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``workload``
     - ``lane_clock``
   * - shots
     - 6
     - 1,025
   * - words per lane
     - 3,000
     - 205,764
   * - drift of lane 3 against lane 0
     - under 1 word
     - 41 words
   * - windows
     - 114
     - 248
   * - core cycles per fit
     - 960
     - 966

The fit rate of this run is printed as a plain line and not as
``FIGURE fit_cycles``. It includes the short gaps in which the fitter waited
for a window, so it measures the offered load and not the fitter. The
``workload`` run keeps the fitter's own figure.

Checks and gaps
---------------

We tried the run once on a bad input. With lane 2's marker of shot 500 moved
20 words later in its word stream, the run failed with ``SKEW_FAULTS`` 1 and
``MARKERS_NO_SHOT`` 1::

    BENCH FAIL step 2370: apb read 180: 00000001, expected 00000000 under mask 0000ffff
    BENCH FAIL step 2372: apb read 188: 00000001, expected 00000000 under mask 0000ffff

The run was made on RTL only. Its length on the synthesized and final
netlists was not measured, and it adds about 10 s to the bench, which now
takes 34 s over its twelve runs. A shot without an echo in some lane is
checked there only through the counters, because such a lane sends no
report for it.
