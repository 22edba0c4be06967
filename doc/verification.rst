Verification
============

The top-level testbench drives ``lrx_top`` only through its ports, the way
the lidar processor does, and checks every report and every status counter
against the reference model. It was written from the interface
specification and the unit specifications, not from the RTL.

Testbench
---------

``tb/lrx_tb.sv`` holds the design once as ``dut``, together with these
bench modules, each in its own file:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - function
   * - ``lrx_tb_clock``
     - one free-running clock with its own period and start phase, to 1 fs
   * - ``lrx_tb_phy``
     - a lane PHY that replays a word stream (samples, marker, valid) on
       its ``rx_clkN``, and can be stopped and restarted
   * - ``lrx_tb_apb``
     - APB3 master with a wait-state limit, which abandons a transfer when
       ``presetn`` falls and can also drive a transfer while ``presetn`` is
       low
   * - ``lrx_tb_monitor``
     - report sink with random back-pressure and the in-order check of every
       lane's reports

The PHY words, ``shot_trig`` and ``rpt_ready`` change on the falling edge
of their clock, the APB signals 1 ns after the rising edge of ``pclk``, and
every output is sampled on the falling edge. The bench therefore runs
unchanged on zero-delay netlists.

A run is a program of 96-bit commands in ``tests/cases/NAME.program.hex``,
chosen by ``+test=NAME``. The commands set the clocks, assert and release
each reset, make APB accesses with their expected data and ``pslverr`` (and
no wait state where the command asks for it), raise ``shot_trig``, start and
stop the PHYs, set the back-pressure, wait for a PHY word, a number of cycles
or the outstanding reports, and print the figures. The core clock period
comes from ``+period_ns``. Each lane's word stream is in ``NAME.laneN.hex``
and its expected reports in ``NAME.expectN.hex``. A watchdog ends a run at
about twice the simulated time that it takes when it passes, and every wait
has a limit of its own.

The sign-off command builds the bench with Verilator and runs the twelve
cases of ``design.json``
(``signoff run signoff/lrx_top.toml --only bench``). The six pairing
cases are run by ``make pairing`` (see Runs). For one run by hand, build
``lrx_tb`` from the RTL, the SRAM models of the PDK (with the define
``FUNCTIONAL``), its standard cell models (``sg13g2_udp.v`` and
``sg13g2_stdcell.v``, for the clock gates and tie cells) and ``tb/*.sv``
with ``verilator --binary --timing``, and start it from the project root
with ``+test=NAME +period_ns=7.1428``.

Checks
~~~~~~

Each accepted report must equal the next expected report of one lane. Lanes
are independent, because the fitter serves them in turn, but within a lane
the order is fixed. Around a core reset, and where a lane drops candidates,
some windows may or may not be reported. Those windows are marked optional
in the expected list, and the monitor may skip a whole optional window,
never part of one or a required one. At the end the bench waits until no report has come for 2,000 core
cycles, which is longer than a fit, and nothing required may be left.

The monitor also checks the stream itself. A report that is offered and not
taken must stay unchanged until it is taken, and ``rpt_valid`` must be 0
while ``core_rst_n`` is low.

At the end of each run the bench reads every RC counter (slips, short
records, aborts, drops and windows of each lane, skew faults, queue
overflows, markers without a shot, missing markers, fits) and
``REPORT_LEVEL``, and compares them with the model. A counter that the
hardware may legitimately count differently is checked as nonzero, and one
that an earlier read has cleared is not checked. The table of runs says
where. The traffic has ended by then, so every checked counter is read a
second time and must read 0.

A run passes when its last line is ``BENCH PASS``. Any failed check prints a
line starting with ``BENCH FAIL`` and the run ends with ``BENCH FAIL``.

Reference model
---------------

``model/lrx_model.py`` composes the unit models. It keeps the register file,
the shot numbering and the code address (``CODE_NEXT``), gives every released
record the configuration and code that the lanes load at ``mark_release``,
runs ``model/lane.py`` over the words of each lane and ``model/fitter.py``
over every window. ``model/gen_cases.py`` builds each run from it: the clock
periods and phases, the word streams with their markers and echoes, the
program and the expected reports. The cases are regenerated with::

    python3 model/gen_cases.py

An echo is the shot's pulse code, a Gaussian pulse of 0.6 samples on every
chip that is +1, on Gaussian noise around a baseline of 90 to 140 codes.
The marker of a shot reaches each lane 12 words after the trigger (420
words in the pairing cases) plus that lane's skew, and the lane word at
which it falls follows from that lane's own period and phase. A slow lane
therefore sees fewer words between shots, as it would in the field.

Two things of the hardware can't be fixed to the cycle in a bench that only
sees the ports, so the cases are built to make them irrelevant. The word at
which an rx reset stops a record depends on the crossing, so the PHY sends
no word (``rx_valid`` low) in the 12 cycles before each rx reset, and the
elastic buffer is empty when it comes. The swept rx resets of
``resets_core`` are the exception, because they must meet the marker and
the words behind it. There the samples of lane 0 are flat apart from one
echo in each checked record, and an echo leaves the threshold's sums 64
words after it. Any number of swept words can get through without changing
the threshold's history, so the model treats every swept marker as held
(lost at the reset). A configuration write needs at least 5
pclk cycles (12 words) to reach the shadows, and the cases start every
write either well inside a record or on the marker word, where the release
comes first, so that it is clear which record gets the new values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - review findings
   * - ``workload``
     - Lane clocks at 125 MHz less 0, 67, 133 and 200 ppm, random phases,
       0 to 8 words of skew chosen per shot and lane. Every other shot comes
       one record length after the previous one, and the slowest lane then
       meets its next marker one word early, inside the record (three short
       records in lane 3). About 110 windows keep the fitter busy from the
       first window to the last without filling a bank. Slips, drops, skew
       faults and lost markers must all read 0. Prints ``fit_cycles`` and
       ``em_iteration_cycles``, and checks ``PERF_ITER_MAX`` against 128 to
       160 cycles and ``PERF_FIT_MAX`` against 768 to 1,000 (six iterations
       and the fit's reports).
     - O2, O4, B2
   * - ``edges``
     - Echoes in the first 11 words with 7 words before the candidate, and
       in the last 11 words with none. On lane 2 (``cfg_pre_words`` 2) an
       echo whose candidate is 6 words after the previous candidate, which
       the capture must take in a chained window. A noisy lane with a low
       threshold, where a MAD collapsed by the padding opens windows on
       noise.
     - O1, C1, C2
   * - ``burst``
     - Two records with 12 echoes each on lane 1 while the others are quiet,
       then a single window on lane 2 with no record after it. The fitter
       must take at most 965 core cycles a window with one lane feeding it.
     - O2
   * - ``config``
     - Record length and threshold written between records, at the marker,
       early, in the middle (lowering the length from 320 to 192 at word
       250), in the last words and in the padding of a record. ``presetn``
       alone in each of the first 10 pclk cycles of a core register write,
       after which the shadows read back their reset values. A write and a
       read in the first cycle after ``presetn``. Every error response of
       the register map, including mapped registers seen at 0x400 and 0x800
       (``pslverr`` and no effect), and a last shot with ``MIN_AMP`` at 40
       codes, which leaves some windows with fewer reports and some with
       none. In that shot lane 0 has ``THR_SCALE`` 0 and an odd
       ``THR_OFFSET`` one above the largest correlation of its record
       (599), so it opens no window, and it would open one if the offset
       were 1 lower. ``ID`` reads 0x004C5200 with no wait state after the
       first reset, after a write to it (``pslverr``, no wait state), during
       a core reset once ``STATUS.CORE_RESET`` is 1, and in the first cycle
       after that reset ends. In the first cycle after ``presetn`` it reads
       the same value once the slave takes transfers again.
     - O3, L4
   * - ``markers``
     - A shot whose markers never arrive, three triggers that overflow the
       queue, a trigger held high through a core reset, triggers ignored
       until ``CODE_NEXT`` is written, the code address after that write,
       and a shot with lane 2 disabled in ``LANE_ENABLE``.
       ``MARKERS_NO_SHOT`` is checked as nonzero, because four lanes whose
       markers arrive a cycle apart may count as one event or more.
       ``TPL_DATA`` reads while a trigger edge comes every second core
       cycle, so that every APB access meets a trigger read of the template
       SRAM, then ``CODE_NEXT`` after those 96 edges. ``TPL_DATA`` reads with
       the core clock at 40 MHz, slower than ``pclk``, so that the APB side
       takes the read data soon after the core answers.
     - L1, C5
   * - ``skew``
     - Skews of exactly 8 words with the lanes 200 ppm apart and 2% of the
       PHY cycles without ``rx_valid``. Then lane 2 40 words late: a skew
       fault, after which lane 2 owes the shot a marker, so its late marker
       is dropped without a count (``MARKERS_NO_SHOT`` 0). ``irq`` with the
       skew fault enabled, ``IRQ_STATUS`` showing the skew fault alone, and
       cleared by writing 1. Then the core clock runs at 115 MHz for 250
       words in mid-record, so every elastic buffer takes up about 20 words
       more than its steady state of about 10. That still fits in 32
       entries, so no lane may slip and the reports must not change. Last,
       the core clock is slowed to 100 MHz on flat samples, and every lane
       must count slips. Before that, lane 0's PHY runs alone up to its
       marker on those samples and stops until its buffer is empty. A shot
       is triggered, the core clock slowed to 50 MHz, and lane 0 sends its
       marker and the words behind it up to the 35th valid one. With no
       other lane's marker, lane 0 holds its marker until the skew fault,
       so its buffer takes 32 of those words, and ``LANE0_SLIPS`` must read
       exactly 3 and ``SKEW_FAULTS`` 1. (The bench gave 3 with the core
       clock at 14, 20, 30 and 45 ns there.) At 100 MHz a second shot then
       meets the markers of lanes 1 to 3 alone.
     - skew limit, slips
   * - ``backpressure``
     - The report stream held off until ``REPORT_LEVEL`` reads 256 and the
       fitter stalls, then ready in 30% of the cycles at random. Lane 0 gets
       about 80 windows in four records, more than its banks and the
       fitter's store hold, and must count drops. Its windows are optional,
       because which of them are dropped depends on when the banks change
       hands. The other lanes' reports are all required.
     - report stream, drops
   * - ``resets``
     - An rx reset of each lane alone, late in a record and with a window
       still being written, at its minimum length, followed at once by a
       legal 8-word skew with that lane first or last. The open window must
       be discarded and the complete ones reported. An rx reset while a lane holds its marker (a skew fault). An
       rx reset between records with a marker on the last word that must be
       discarded and one on the first word that must be accepted.
       ``presetn`` alone in mid-record, transfers tried while it is low
       (``pready`` must stay 0 and nothing may change), and a core register
       read in the first cycle after it.
     - L3, C6, C4
   * - ``resets_core``
     - First, lane 0 alone (``LANE_ENABLE`` 1, ``MARKER_WAIT`` 100) gets
       twelve shots with an rx reset swept in 2 ns steps across the release
       of the marker, so that one reset or more falls in the cycle in which
       word 0 would be sent. Each is followed by a 128-word record with one
       echo, which must carry its own shot number. ``LANE0_ABORTS`` is
       checked as nonzero and ``MISSING_MARKERS`` not at all, because both
       depend on where each reset falls. Then APB accesses to core
       registers during a core reset (``pslverr``, no
       effect, ``TPL_ADDR`` unchanged) and in the first cycle after it. The
       register file sent again after the reset, the template SRAM kept,
       and ``CODE_NEXT`` cleared. Lane 3 gets about 110 windows in three
       records and must drop candidates, and ``LANE3_DROPS`` must read 0
       after its first read. These windows are optional, because the core
       reset that follows ends their fits. A core reset alone at its
       minimum length in mid-record while the fitter is busy, with markers
       that reach the lanes while the register file is sent again
       (``SYNC_BUSY`` is checked) and must be dropped without a count, and
       the shots after it, which must run on the programmed configuration.
     - L5, C3, C5
   * - ``resets_random``
     - From random register and memory contents
       (``+verilator+rand+reset+2``), every reset asserted together in
       mid-record and released in a random order. Then the core reset alone
       in each of the first 26 core cycles of a core register write and of a
       core register read, which covers the whole handshake. Last,
       ``presetn`` followed by a core reset in each of the next five pclk
       cycles. ``IRQ_STATUS.CORE_RESET`` must stay 0 after the three that
       start before the third pclk edge after ``presetn`` rises, and be set
       after the other two.
     - C4, L5
   * - ``resets_full``
     - Lane 2 alone meets the first of two queued shots (a skew fault),
       then waits 29 words for the others' markers of the second, so its
       elastic buffer fills and slips (``LANE2_SLIPS`` 1 to 32).
       ``MARKER_WAIT`` is 47 for these two shots. The other lanes' debt to
       the faulted shot then ends before their markers come, and they
       release the second shot, which must not be retired as missing before
       lane 2 shows its marker (42 to 52 pass on the bench). This is the
       only case in which a debt ends unpaid. An rx reset of lane 2 at its
       minimum length, 8 cycles after the release, then aborts its open
       record (one abort), and ``MARKER_WAIT`` goes back to 400. The other
       lanes' reports are all required, and an echo 29 words before the
       reset would give an unexpected window had the buffer held 16 words
       or fewer.
     - L3, rx reset with a full buffer, end of a debt
   * - ``lane_clock``
     - The lane-clock run: lane clocks 0, 67, 133 and 200 ppm slow at random
       phases, 1,025 shots of 200 words with 8 words of skew between the
       earliest and the latest lane (every fifth shot 0 to 8), so lane 3
       ends 41 words behind lane 0. 248 windows keep the fitter busy
       throughout. Every window and report is checked against the model for
       its shot, lane and position, and slips, short records, aborts, drops,
       skew faults, overflows, markers without a shot and missing markers
       must all read 0 (record ``runs/lane_clock_run.rst``).
     - clocks 200 ppm apart, O4
   * - ``pairing_enable``
     - ``LANE_ENABLE`` 0x7, with lane 3 8 words behind the others on every
       shot. ``LANE_ENABLE`` 0xF is written so that the shadow changes close
       to the cycle in which lanes 0 to 2 are seen with shot 2. Before it,
       shot 2 is released on all four lanes. After it, lane 3's marker of
       shot 2 comes while the deskew control is closing and is dropped
       without a count. Both are correct, so lane 3's windows of shot 2 are
       optional and the window and fit counts are ranges. Shots 3 to 8 must
       be released on all four lanes with their own sequence numbers and
       codes, and no deskew event may be set in ``IRQ_STATUS``.
     - marker pairing, closing
   * - ``pairing_arm``
     - The laser runs from the start with every lane enabled. Four edges are
       not taken while the templates and the configuration are written
       between them, and their markers all come after the register file
       transfer. ``CODE_NEXT`` is written half a shot period before the
       fifth edge, and the markers of the last edge not taken come 134
       cycles after the fifth edge queues shot 0. Every marker of an edge not
       taken must be counted (``MARKERS_NO_SHOT`` 16, with
       ``IRQ_STATUS.MARKER_NO_SHOT`` and no other deskew event), and shots 0
       to 5 must be released by their own markers with their own codes.
     - marker pairing, empty entries
   * - ``pairing_late``
     - ``pairing_arm`` with lane 2's marker of the last edge not taken 30
       words late. The other lanes' markers of that edge are counted, and
       16 cycles after the first of them the empty entry leaves with lane 2
       owing a marker. Lane 2's marker comes about 34 cycles after the
       first, while shot 0 is the head and before any lane has answered
       it, so it must pay the debt without a count (``MARKERS_NO_SHOT`` 15,
       with ``IRQ_STATUS.MARKER_NO_SHOT`` and no other deskew event). Shots
       0 to 5 must be released by their own markers with their own codes.
     - marker pairing, debt of an empty entry
   * - ``pairing_fault``
     - Every lane enabled and aligned, except lane 2 30 words late on shot
       2: a skew fault 16 cycles after the other lanes. Lane 2's late marker
       must pay its debt without a count, and shots 3 to 8 must be released
       by their own markers (``SKEW_FAULTS`` 1, ``MARKERS_NO_SHOT`` 0,
       ``IRQ_STATUS`` showing the skew fault alone). The templates alternate
       between a code and its inverse, and each lane's ``THR_OFFSET`` lies
       halfway between an echo's peak against its own code and its largest
       value against the other, so a record that took the next shot's code
       reports nothing.
     - marker pairing, debts
   * - ``pairing_twice``
     - ``pairing_fault`` with lane 2 30 words late on shots 2 and 3. Both
       are skew faults. Each late marker of lane 2 comes while the next shot
       is the head, is held with no other lane for 16 cycles and must pay
       the debt without a count (settle), so shots 4 to 9 must be released
       by their own markers (``SKEW_FAULTS`` 2, ``MARKERS_NO_SHOT`` 0,
       ``IRQ_STATUS`` showing the skew fault alone).
     - marker pairing, settle
   * - ``pairing_enable_late``
     - ``LANE_ENABLE`` 0x7, and lane 3 34 words late on shot 2, which is
       released on lanes 0 to 2. ``LANE_ENABLE`` 0xF is written so that the
       shadow changes after the skew limit of that release has run out and
       before lane 3's late marker is seen (27 cycles after lane 0's marker,
       in a gap from 17 to 39). Lane 3 owes the released shot its marker,
       which must pay the debt at shot 3 without a count, and shots 3 to 8
       must be released on all four lanes with their own sequence numbers
       and codes, with no deskew event in ``IRQ_STATUS``.
     - marker pairing, debt of a disabled lane

The pairing cases share one set-up. The lane clocks run at 125 MHz with no
drift, records are 260 words with no word captured before a candidate
(``PRE_WORDS`` 0), and ``MARKER_WAIT`` is 670. A trigger edge comes every
300 words (336 core cycles), and its markers reach the lanes 420 words (470
cycles) later, so the next shot is already queued when a shot's markers
come. Every physical shot carries one echo at a record word and sample of
its own, so a record that took another shot's marker gives reports that
match no expected one. Each case has at least six shots after its event,
enough for a shift by one shot to show.

The sign-off command allows twelve bench runs, and ``design.json`` has
twelve, so the pairing cases are not among them. ``make pairing`` runs them
through ``scripts/run_cases.sh``, which builds the bench once with the
sign-off command's Verilator options, runs the cases named to it and fails
unless every run ends with ``BENCH PASS``. It is part of ``make ci``. The
sign-off configuration also runs them as an extra bench, which counts for
coverage and mutants, but not at a release.

The reset lengths are the minimum lengths of the interface specification,
Resets: 5 core cycles (35.7 ns) for an rx reset, 16 core cycles (114.3 ns)
for the core reset and 4 pclk cycles (80 ns) for ``presetn``. Around a core
reset the windows of the shots still in flight are optional. The PHYs are
stopped while the register file is sent again, so that no marker arrives
before ``CODE_NEXT`` is written, except after the last core reset of
``resets_core``, where markers arrive during the transfer on purpose.

The ``edges`` case was checked against two altered models. With padding
words entering the threshold's sums, lane 3 opens two more windows. With no
candidate allowed while a window is still being written, lane 2 loses its
three chained windows and lane 0 three of its windows at the record start.
Either fault would therefore fail the run. Likewise, without the abort the
lane of each rx reset in ``resets`` would report one more window. In
``resets_full`` the model gives lane 2 one more window when it loses only
the 16 words before the reset instead of 32, so a buffer that held 16 words
or fewer would fail the run. With the second shot a skew fault, which the
usual ``MARKER_WAIT`` of 400 would give, the echo lies in no record and the
two models agree.

Results
-------

The first twelve rows come from one run of the sign-off command's bench
check (``signoff run signoff/lrx_top.toml --only bench``, Verilator 5.046),
on the RTL in ``rtl/`` with the SRAM models of the PDK (``FUNCTIONAL``). The
check took 39 s for runs that took 79 s in all, so they ran side by side and
their wall times include that load. The command notes that more than 40 s
makes its netlist runs and mutants slow. The pairing rows come from one
run of ``scripts/run_cases.sh pairing_twice pairing_enable_late
pairing_enable pairing_arm pairing_late pairing_fault skew resets_full
resets markers`` on the deskew control with settle, which builds the same
bench and runs the cases one after the other. All ten cases passed there.
The simulated times and report counts of ``skew``, ``resets_full``,
``resets`` and ``markers``, and of the four older pairing cases, were the
same as in the earlier runs, so only the pairing rows' wall times changed.
The ``skew`` row comes from a later run of the same bench check, after
the step with an exact slip count was added to that case (the check took
38 s for runs that took 71 s in all); the other eleven runs gave the same
simulated times and report counts there.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - run
     - simulated
     - wall time
     - reports
     - result
   * - ``workload``
     - 814 us
     - 10.2 s
     - 402
     - pass, ``fit_cycles`` 960, ``em_iteration_cycles`` 160
   * - ``edges``
     - 237 us
     - 3.9 s
     - 107
     - pass
   * - ``burst``
     - 203 us
     - 3.0 s
     - 98
     - pass, 960 core cycles a fit from one lane
   * - ``config``
     - 374 us
     - 5.2 s
     - 132
     - pass
   * - ``markers``
     - 252 us
     - 4.1 s
     - 106
     - pass
   * - ``skew``
     - 244 us
     - 3.2 s
     - 89
     - pass, 3 slips counted in lane 0
   * - ``backpressure``
     - 862 us
     - 11.6 s
     - 307
     - pass
   * - ``resets``
     - 388 us
     - 5.9 s
     - 155
     - pass
   * - ``resets_core``
     - 258 us
     - 3.6 s
     - 92
     - pass, 448 optional reports passed over
   * - ``resets_random``
     - 234 us
     - 3.4 s
     - 35
     - pass, 9 optional reports passed over
   * - ``resets_full``
     - 161 us
     - 2.3 s
     - 69
     - pass
   * - ``lane_clock``
     - 1,799 us
     - 22.2 s
     - 727
     - pass, 966 core cycles for each window offered, 160 an iteration
   * - ``pairing_enable``
     - 261 us
     - 1.7 s
     - 132
     - pass, 4 optional reports passed over
   * - ``pairing_arm``
     - 205 us
     - 1.4 s
     - 96
     - pass
   * - ``pairing_late``
     - 205 us
     - 1.2 s
     - 96
     - pass
   * - ``pairing_fault``
     - 254 us
     - 1.9 s
     - 128
     - pass
   * - ``pairing_twice``
     - 254 us
     - 2.0 s
     - 107
     - pass
   * - ``pairing_enable_late``
     - 282 us
     - 1.8 s
     - 123
     - pass

Every run but ``lane_clock`` also passes from random register and memory
contents (``+verilator+rand+reset+2``, seeds 3 and 5) and from all ones
(``+verilator+rand+reset+1``). These 42 runs were made on the same RTL,
on the bench that ``scripts/run_cases.sh`` builds. ``pairing_late`` passes
the same three runs on the bench of its own row, and ``pairing_twice`` and
``pairing_enable_late`` on the bench of theirs. ``lane_clock`` was not
run from random contents.

In each of these four runs of ``pairing_enable`` the new ``LANE_ENABLE``
reached the shadow after lanes 0 to 2 were seen with shot 2, so lane 3's
marker of that shot was dropped while closing and its 4 reports were passed
over.

Pairing cases on the earlier deskew control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pairing case was run on the deskew control as it stood before markers
were paired with edges (``rtl/lrx_deskew.sv`` of that version, the rest of
the RTL unchanged), with ``scripts/run_cases.sh`` and ``RTL_FILES`` naming
that file. Each fails there, with these lines among others.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - failing line
     - cause
   * - ``pairing_enable``
     - ``BENCH FAIL report c10040a00ba04900 at core cycle 5532 matches no
       expected report``
     - Lane 3's marker of shot 2 is taken for shot 3, which faults, and the
       other lanes' markers of shot 3 then release shot 4. Every lane
       reports the echo of physical shot 3 with sequence number 4, and
       every later record is one shot off.
   * - ``pairing_arm``
     - ``BENCH FAIL report c00041151398b8c0 at core cycle 2997 matches no
       expected report``
     - The markers of the last edge not taken release shot 0, whose reports
       carry that edge's echo.
   * - ``pairing_fault``
     - ``BENCH FAIL step 66: expected reports never arrived``
     - Lane 2's late marker is taken for shot 3, which faults as well
       (``SKEW_FAULTS`` reads 2), and the later records take the other
       code, so each lane counts 2 windows of 8.

On that control ``skew`` fails as well (``IRQ_STATUS`` reads 0x05, because
lane 2's late marker is counted without a shot). ``resets_full`` passes
there, because with ``MARKER_WAIT`` 47 its outcome is the same with debts
or without.

``pairing_late`` was run in the same way on that control and on the first
control that paired markers with edges, in which an empty entry left no
debts. It fails on both.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - control
     - failing line
     - cause
   * - before pairing
     - ``BENCH FAIL report 4040481f13608100 at core cycle 3346 matches no
       expected report``
     - The markers of the last edge not taken are taken for shot 0, which
       faults because lane 2 is late. Lane 2's late marker finds the queue
       empty and is counted, and each later shot is released by the
       markers of the shot before it. Lane 1 reports the echo of shot 0
       with sequence number 1 (``SKEW_FAULTS`` 1, ``MARKERS_NO_SHOT`` 17,
       ``IRQ_STATUS`` 0x05).
   * - first pairing rule
     - ``BENCH FAIL report 008050548768f100 at core cycle 3701 matches no
       expected report``
     - Lane 2 owes nothing after the empty entry, so its late marker
       answers shot 0, which faults. The other lanes' markers of shot 0
       pay their debts, lane 2's answers shot 1, which faults too, and each
       later record is one shot off. Lane 0 reports the echo of shot 1 with
       sequence number 2 (``SKEW_FAULTS`` 2, ``MARKERS_NO_SHOT`` 19,
       ``IRQ_STATUS`` 0x05).

``pairing_twice`` and ``pairing_enable_late`` were run in the same way on
the control before pairing and on the control that left debts for empty
entries but had no settle and charged no debt at a release. Both fail on
both controls.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - run
     - control
     - failing line
     - cause
   * - ``pairing_twice``
     - before pairing
     - ``BENCH FAIL step 69: expected reports never arrived``
     - Lane 2's first late marker answers shot 3, which faults. The other
       lanes' markers of shot 3 answer shot 4, which faults too, and lane
       2's second late marker is counted without a shot. Each later shot
       is released by the markers of the shot before it and takes the
       other code, so each lane counts 2 windows of 8 (``SKEW_FAULTS`` 3,
       ``MARKERS_NO_SHOT`` 5).
   * - ``pairing_twice``
     - debts of empty entries
     - ``BENCH FAIL step 69: expected reports never arrived``
     - Lane 2's first late marker pays its debt and counts as shown for
       shot 3, so lane 2 owes nothing after shot 3 faults. Its second late
       marker answers shot 4, which faults, and the later shots are one off
       as above (``SKEW_FAULTS`` 4, ``MARKERS_NO_SHOT`` 4).
   * - ``pairing_enable_late``
     - before pairing
     - ``BENCH FAIL report c10040d09508a0c0 at core cycle 7460 matches no
       expected report``
     - Lane 3's late marker of shot 2 answers shot 3, which faults, and
       every later shot is released by the markers of the shot before it.
   * - ``pairing_enable_late``
     - debts of empty entries
     - ``BENCH FAIL report c140480f91486100 at core cycle 7459 matches no
       expected report``
     - Lane 3 owes nothing after the release, so its late marker answers
       shot 3, which faults. The other lanes' markers of shot 3 then pay
       the debts that the fault left, and every later shot is released by
       the markers of the shot before it.

Deskew control on random stimulus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pairing case places one event on the full bench. To cover the pairing
rule more widely, ``make deskew-random`` runs the deskew control alone on
random stimulus inside the pairing bounds. It is part of ``make ci``.

``tb/lrx_deskew_tb.sv`` holds ``lrx_deskew`` and models what it meets at
its ports. Each lane holds one marker at a time, taken from a list of
cycles, and sees a release or drop through the register stages of the
design: the lane port on the way out, the lane's input register, its
``mark_ready`` register and the lane port on the way back. The code and
sequence number reach the lane's input register directly, as in the
design, and the template store returns the code three cycles after its
read. ``cfg_valid`` stays 1, and the core reset is released once at the
start. The bench reads one stimulus file (``+in=FILE``), prints every
release with the edge that the lane's marker came from, and ends with a
``SUMMARY`` line that holds its own counts and the four deskew counters.

``scripts/deskew_random.py`` draws the stimulus for each seed, builds the
bench once with Verilator in ``build/deskew_random/``, runs the seeds in
``FLOW_THREADS`` jobs (4 by default) and prints one line for each failing
seed. It keeps the stimulus and log of a failing seed in
``build/deskew_random/runs/``. A run that exits with an error, has no
``SUMMARY`` line or prints a line that the script does not know fails, and
so does a bench that does not build. ``--rtl`` names another file for the
deskew control.

Every run must meet these checks:

- Each release carries the sequence number and code of the edge that the
  released marker came from. The bench numbers the edges with its own copy
  of the two trigger registers and takes an edge as taken when
  ``code_armed`` is 1.
- No release or drop reaches a lane that holds no marker.
- At the end, every marker has been shown and then released or dropped.
- The bench saw every edge of the stimulus, and every edge after the
  ``CODE_NEXT`` write was taken.
- ``QUEUE_OVERFLOWS`` stays 0.

Without ``LANE_ENABLE`` writes the script also checks each edge's outcome
by the deskew outcomes of the top control's specification. A shot whose
four markers all come in time is released on all four lanes. A shot with a
late or lost marker is a skew fault, one with all four lost is retired as
missing, and neither is released. ``SKEW_FAULTS`` and ``MISSING_MARKERS``
must equal those counts, and ``MARKERS_NO_SHOT`` must equal the number of
markers that came in time for edges not taken. With writes only the checks
above are made, because the outcome then depends on where each write meets
the markers, which the script does not model.

The draw keeps the pairing bounds with at least 3 cycles to spare:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - drawn as
   * - trigger edges
     - 14, 190 to 900 cycles apart, high for 2 cycles
   * - ``CODE_NEXT`` write
     - after 0 to 3 edges, at least 4 cycles from any edge, to a random
       address
   * - marker delay
     - a lead of 20 cycles to two spacings less 40, each lane's own offset
       of 0 to 9, and 0 to 2 more on each edge
   * - ``MARKER_WAIT``
     - at least 4 above the lanes' last marker in time, at least 3 below
       the next edge's first marker and below two spacings
   * - late lane
     - on an edge with a chance of 0, 15 or 30% for the seed, one lane 25
       cycles or more after the first of the others, inside
       ``MARKER_WAIT``, with its marker plus 16 cycles below two spacings,
       and 160 words (180 cycles) or more before that lane's next marker
   * - lost markers
     - on an edge with a chance of 0, 10 or 20% for the seed, each lane
       lost with a chance of one half, at least one
   * - ``LANE_ENABLE`` writes
     - 1 to 4, at random cycles and to random values, in the runs with
       writes

``make deskew-random`` runs seeds 1 to 2,000 without writes and 5,001 to
7,000 with them. Its run on the current RTL passed every seed and took 23 s,
build included, with 4 jobs on 4 cores. One run of seeds 1 to 20,000
without writes and 20,001 to 40,000 with them also passed (96 s with 8
jobs).

The same seeds were run with ``--rtl`` on the two deskew controls before
this one, each from ``rtl/lrx_deskew.sv`` of its commit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - deskew control
     - failing seeds without writes
     - failing seeds with writes
   * - current (held debts)
     - 0 of 2,000
     - 0 of 2,000
   * - with settle (``00a0e2e``)
     - 249 of 2,000
     - 143 of 2,000
   * - debts of empty entries (``4cc0e6d``)
     - 110 of 2,000
     - 46 of 2,000

The failures are misaligned releases, shots that are not released, and
wrong ``SKEW_FAULTS``, ``MARKERS_NO_SHOT`` and ``MISSING_MARKERS``. On the
control with settle, every failing seed without writes, and 140 of the 143
with writes, has a late marker in the last 16 cycles before its debt ends
(357 and 367 of the 2,000 seeds of each kind have one). On the control with
debts of empty entries, 55 of the 110 and 23 of the 46 have one. The other
failures were not sorted by cause.

Each check of the bench and of the script was also seen to fail on seeds 1
to 200 and 5,001 to 5,200, with one change made to a copy of the current
control, or to one stimulus:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - change
     - failing seeds
     - failed check
   * - bit 0 of ``shot_code`` inverted
     - 400 of 400
     - misaligned releases
   * - ``mark_drop`` to every lane at a skew fault
     - 297 of 400
     - release or drop without a marker
   * - lane 3 never dropped
     - 386 of 400
     - markers not shown or still held
   * - an overflow counted at every taken edge
     - 400 of 400
     - ``QUEUE_OVERFLOWS``
   * - ``MISSING_MARKERS`` never counted
     - 17 of 400
     - ``MISSING_MARKERS``
   * - seed 3's edge 5 moved to the cycle after edge 4
     - 1 of 1
     - edges seen (13 of 14)

The release of each edge and the three other counters failed on the
earlier controls.

The test leaves out these parts of the pairing rule:

- The lanes are modelled at the handshake only, without their elastic
  buffers, clocks or drift.
- No core or rx reset comes after the start, so the fifth pairing bound
  and a marker lost to an rx reset are not exercised.
- ``cfg_valid`` is never 0, and ``MARKER_WAIT`` is not written during a
  run.
- Triggers are at most 900 cycles apart, so ``MARKER_WAIT`` at its reset
  value is not drawn.
- The outcome of a ``LANE_ENABLE`` write is judged on alignment only.
- No stimulus leaves the bounds, so a third queued edge is never drawn.

Weaknesses of the pairing cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The write delay of ``pairing_enable`` (175 ns after lane 0 reaches 20
  words before its marker) was tuned on the bench to this case's clock
  phases, in steps of one pclk cycle. Both outcomes pass on the current
  RTL, but only the late one fails on the earlier control. If the latencies
  move by a pclk cycle, the write can land before the markers, and the
  case may stop failing there.
- The write of ``pairing_enable_late`` (340 ns after lane 0 reaches 20
  words before its marker) was placed on the bench in the same way. Its
  shadow changes 27 cycles after lane 0's marker is seen, with about 10
  cycles to spare on either side. By the specification, a write before
  the release makes shot 2 a skew fault, so the run fails, and a write
  after lane 3's marker gives the same outcome, so the earlier controls
  pass too. Neither was run.
- No pairing case places a late marker in the last 16 cycles before its
  debt ends at ``MARKER_WAIT``, and none writes ``LANE_ENABLE`` so that
  only owing lanes are left enabled. Both are left to ``make
  deskew-random`` (Deskew control on random stimulus, above), which runs
  the deskew control alone and judges its runs with ``LANE_ENABLE`` writes
  on alignment only. Every seed without writes that failed that test on
  the control before the current one has such a late marker. That control
  then got held debts and its rule that a release needs a lane that owes
  nothing.
- ``MARKER_WAIT`` 47 in ``resets_full`` sits in a window of 11 cycles
  (42 to 52) measured on the bench. A shift of the deskew latencies by
  more than 5 cycles moves it out of the window. The run then fails, with
  the second shot retired as missing or faulted, rather than passing
  without its abort.
- ``IRQ_STATUS.MARKER_NO_SHOT`` is checked only through an ``IRQ_STATUS``
  read in ``pairing_arm``, not on the ``irq`` pin.
- No case is built for an empty entry whose markers never come (retired at
  ``MARKER_WAIT`` without a count), or for an empty head that gives way to
  a third edge.
- The pairing cases are not among the runs that the sign-off command
  counts at a release, and they are not run on netlists.

Mutants
~~~~~~~

The sign-off command draws mutants in two configurations, and both judge
them with the runs of this bench. The draws in the table below were judged
with the twelve runs alone, before the pairing cases existed. The top's
check (``signoff run signoff/lrx_top.toml --only bench,mutants``) draws 30
over all modules and 20 more in control logic. The lane's check (``signoff
run signoff/lrx_lane.toml --only bench,mutants``) draws the same numbers
inside ``lrx_lane``, which then carries the mutant in all four places. The
bar is 26 of the 30 and 14 of the 20.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - check
     - run
     - all modules
     - control
     - replaced
   * - ``lrx_top``
     - top-27
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 5 proved equivalent
   * - ``lrx_lane``
     - lane-24
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 1 set aside over all modules, 1 proved equivalent in control

Three of the lane's mutants needed a case of their own. Bit 0 of the
threshold offset is caught by the odd offset of lane 0 in ``config``. Bit 2
of the read pointer, stuck at 1 in its first synchronizer stage on the write
side, makes a buffer look full up to 7 words early, which the fill at
115 MHz in ``skew`` turns into a counted slip. A send of word 0 in the
first cycle of an rx reset's flush is caught by the sweep in
``resets_core``. That word pushes a record into the capture's queue of two
without ever leaving the correlator, so every later record of the lane
takes the previous one's shot number. An even number of such pushes would
cancel, which is why each swept reset is followed by its own checked
record.

The elastic buffer's slip count must give one ``stat_slip`` pulse per
slip, which ``skew`` checks as an exact count of 3 before its 100 MHz step. A
slip count whose Gray code is formed with a left shift instead of a right
shift (``n ^ (n << 1)``, which is still one-to-one on 4 bits) still lets
the core side settle, but on a code that is 2 counts further on for each
of the first seven slips, so the core side pulses twice per slip there.
Run on that change in ``rtl/lrx_elastic.sv`` (a copy of the RTL, on the
bench of ``scripts/run_cases.sh``), ``skew`` fails with ``LANE0_SLIPS`` at
6 instead of 3, and every other check of that run passes, since those ask
for no slip, for some slips or for a range of 1 to 32.

At the top, the first stage of the pclk copy of the core reset, left
without its reset, is caught by the last steps of ``resets_random``. That
stage then holds the core's state from before ``presetn`` ends, so the copy
leaves the reset one pclk cycle early, and a core reset that starts in the
cycle before the third pclk edge after ``presetn`` rises sets
``IRQ_STATUS.CORE_RESET``.

Release 1.5's pointer buffers were also run under two more draws of the
lane's check (``--seed 2`` and ``--seed 3``), to put more mutants into the
new code. Every mutant drawn in ``lrx_delay_line``, ``lrx_capture_history``
and the changed lines of the threshold and capture was caught (the pointer
compares and increments, entry bits, the read select, the entry gates'
enables and clock pins) or proved equivalent (the wrap of a 32-entry
pointer, which wraps by itself). Those two draws left survivors outside the
new code that the default draw does not hold: the read pointer's second
synchronizer stage, ``rst_n_in`` of ``lrx_reset_sync``, the correlator's
``half_balance``, ``chip_group_sum`` and ``total_pad``, the elastic
buffer's ``slip_count[3]`` and entry 11's gate enable, ``word_first`` in
the lane's ``record_push``, bit 1 of the threshold's ``word_deviation``
adder and bit 12 of marker alignment's ``index + 1``. They have no test of
their own yet and are listed here as open.

The survivors of release 1.2 (top-21 and lane-19), of release 1.3
(top-25 and lane-23) and of release 1.4 (top-27 and lane-24, whose RTL is
release 1.3's, with the same draw) are listed below. The lane's clock gates of release
1.3 moved the draw, so two lane survivors are new:
``offset_load`` and marker alignment's ``index`` without their reset. None
of them changes anything that the ports of ``lrx_top`` show, by our reading
of the RTL given for each, so no run can catch them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why no run catches it
   * - ``back_baseline`` bit 0 stuck at 0 in the capture of lane 2 (top)
     - The fitter rounds the header baseline (10.2) to whole codes as
       (b + 2) >> 2. Adding 2 carries into bit 2 only through bit 1, so
       bit 0 never changes the result.
   * - the offset gate's enable inverted in lane 2's correlator (top)
     - With the enable inverted, the offset follows the lane's record copy
       a cycle late instead of loading at the record start. That copy
       changes when word 0 of the next record leaves the marker alignment,
       at least 13 padding words after the last word of the previous
       record. By then that word has been compared, and padding words
       raise no hits.
   * - ``offset_load`` never reset in the correlator (lane), and the
       offset gate's enable inverted there (lane, control)
     - ``offset_load`` only opens the gate that copies the record's
       threshold offset. Without its reset it can load the offset once
       more during or just after a core reset, and inverted it loads it a
       cycle off, but the copy is loaded again at every record start
       before any word of that record is compared. Sign-off's proof did
       not decide the first within its frames.
   * - ``index`` never reset in marker alignment (lane)
     - After a reset ``started`` is 0, so the first word sent is numbered 0
       whatever ``index`` holds, and ``index`` is written from that number
       before it is read again. The copy that leaves with no word sent is
       not read, because the stages behind take a word's index only with
       its valid bit.
   * - ``input_valid`` of the elastic buffer never reset (lane)
     - The write side's copy of the core reset is cleared by the rx reset
       too, and it blocks every write and slip until two ``rx_clk`` edges
       after the rx reset ends. By then ``input_valid`` has taken
       ``rx_valid`` again, with or without its reset. The proof cuts out
       that copy, so it can't show this.
   * - entry 4's clock gate enabled whenever the write pointer is at entry
       4 (lane, control)
     - Rewriting the entry that the write pointer is about to fill changes
       nothing, except in a full buffer, where that entry also holds the
       oldest unread word. Buffers are full only in the last two steps of
       ``skew``, on flat samples: behind lane 0's held marker, whose
       words are discarded after the skew fault, and at 100 MHz, where
       which words slip depends on the crossing.
   * - the record's code loaded on every cycle instead of at the release
       (lane, control)
     - The copy for the correlator is taken when word 0 is sent, at most 18
       cycles after the release. The top changes ``cfg_code`` only with a
       release, and none can come in that time, because the lane is in its
       record and does not show ``mark_ready``.
   * - one more ``history_valid`` bit set at a record start in the
       correlator (lane, control)
     - The correlator then emits the word before word 0 once more. That
       word is always a padding word of the previous record, the capture
       opens no window on padding, and word 0 refills its history.
   * - bit 24 of ``acc_p[1]`` stuck at 0 in the logic of
       ``high_p_carried`` in the fitter's M-step (``rtl/lrx_fit_em.sv``, top)
     - The increment changes only bits 24 to 31 of the sum that it
       selects. Bits 22 to 31 of every ``acc_p`` stage feed nothing but
       that increment, which writes them back, so they never reach an
       output, whatever P holds. ``yosys -c tb/lrx_fit_p_cone.tcl`` proves
       this on ``lrx_fit_em`` from a start of zeros. It frees those 40 bits
       in a copy of the module and shows by induction that every other net,
       the outputs included, equals the original's. With the cut lowered to
       bit 21, which ``u_centre_q`` reads, the same script fails on that
       adder's operand. The M-step itself reads P below 2^21, because it
       takes the sum of 32 weights of 16 bits each.

Two changes to ``rtl/lrx_fit_em.sv`` were also tried on a copy of the
RTL. Taking the height log from ``height_delay[1]`` or ``height_delay[3]``
instead of ``height_delay[2]`` gives each component the log height of its
neighbour in the pipeline, and every run fails (all 402 reports of
``workload`` mismatch).
Ending the M-step window of ``select_estep`` at ``mtime`` 20 instead of 21
leaves the multipliers on the E-step in the cycle in which component 3's
a u is formed, so that component keeps a stale slope and every run fails
as well. Ending the window at 22 is harmless, and every run passes. The only
difference is one more valid multiply at ``mtime`` 23 (cycle 1 of the next
iteration) with every operand select at 0, so both products read 0 from
cycle 3 instead of holding their last M-step values. Nothing reads them
then. The M-step stages take products only inside their own windows, which
end with the injection at ``mtime`` 24, and the next M-step forms fresh
products from ``mtime`` 2 on. The E-step first reads the second
multiplier's product in cycle 10, from the operands of cycle 8, and the
moment accumulators, which add the first multiplier's product freely, are
cleared in cycles 8 to 11 before the first weight arrives in cycle 12.
After the last iteration the next reads are those of a new fit, which come
at least as late. The window ending at 21 already gives the first
multiplier such a zero multiply at ``mtime`` 22, so P does not grow while
the fitter is idle after a fit.

Equivalence of the registered multiplier operands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fitter's multiplier operands became registers of their own after
release 1.0 (design review F5), with the products in the same cycles.
``yosys -c tb/lrx_fit_operands.tcl`` (in ``make proofs``) reads
``rtl/lrx_fit_em.sv`` and ``rtl/lrx_fit_mult.sv`` of release 1.0 from the
repository's history beside the current ones, ties the reset of both to
its released level, and proves every output and every flip-flop that both
share equal by induction over six cycles: 12,803 of 12,803 equivalences,
the operands of both multipliers among them. The four delay lines that lost
their last stage are left out of the matching by name and are reached
through the values that they feed. A copy in which offset 10's term of M1's
first operand reads ``step10_offset`` instead of ``step9_offset``
(``BREAK=1``) leaves 32 equivalences unproven and fails.

The proof does not cover the reset itself. While the reset is low, the old
selects took their reset values at once, whereas the new operand registers
take them at the next clock edge. After a reset that spans one edge, both
forms hold the same operands: the E-step's selects, the second product, the
share, the scaled level and the correction all hold while the fitter is in
reset. In the functional mode the fitter's reset comes through the core
reset synchroniser and the pipeline register after it, which release it
three core clock edges after the pin at the earliest, so every reset spans
an edge. The bench's core reset runs (``resets_core``, ``resets_random``)
exercise it.

Equivalence of the pointer buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 keeps the threshold's two delay lines and the capture history
in place, written at a pointer (``runs/power_1_5.rst``). Each is proved in
two steps in ``make proofs``. First the new module against a model of the
release's shift line with the same ports (``tb/lrx_delay_line.tcl``,
``tb/lrx_capture_history.tcl``): by k-induction, with the relation between
the two lines' entries, the pointer's range and the source of the
threshold's output register asserted beside the outputs, from the point
where every entry read has been written since reset. A bounded run from
reset looks for a counterexample too. Then the unit with the shift model in
place of the new module against release 1.4's unit
(``tb/lrx_threshold_lines.tcl``, ``tb/lrx_capture_unit.tcl``), by induction
with the registers matched by name, resets held released as in the gate
proofs. Together they prove each unit equal to release 1.4's once its lines
are filled. Each proof fails on a copy that reads an entry off by one.

Before the lines are filled the two forms hold different stale words. The
threshold takes nothing off its sums until its line has been written
``m`` times, so its outputs are the same. The capture reads an unwritten
entry only between a core reset and word 0 of the next record, when no
window is written, so only the SRAM's data pins can differ, with its write
enable low.

Not checked by the bench: an rx reset while words with echoes are still in
the elastic buffer (the swept resets meet flat samples only), the 3-pclk
bound on ``pslverr`` for a core reset during a handshake (only that the
access ends), ``irq`` outside the ``skew`` run, the absence of wait states
on accesses other than those to ``ID``, and scan, which has its own
shift simulation.
