huntite-lrx specification
=========================

huntite-lrx is the four-lane full-waveform lidar receiver of the lidar
processor. Each lane takes 40-bit words (four 10-bit samples) from its own
PHY at 125 MHz, moves them into the 140 MHz core clock, lines the four lanes
up on a common shot boundary, finds candidate echoes with a dynamic
threshold and a 16-chip code correlator, and stores a 32-sample window
around each candidate. One shared expectation-maximization (EM) fitter
resolves up to four Gaussian echoes in each window and sends one 64-bit
report per echo out on a valid/ready stream. The block is built in IHP
SG13G2.

This document is the plan the design is built and verified from. The ports
and registers are in the interface specification (``interface.rst``), and
each unit has its own section under ``units/``. The floorplan and the
derivation of its sizes are in ``floorplan.rst``. The requirements that
these documents follow are the huntite-lrx requirements; no target there is
relaxed here.

Levels
------

There are two levels. ``lrx_lane`` is the lane partition. It is hardened
once and placed four times in the top as ``u_lane0`` to ``u_lane3``, lane 0
northmost. ``lrx_top`` holds the four lanes and the shared units.

.. list-table:: Units
   :header-rows: 1

   * - level
     - module
     - function
     - section
   * - lane
     - ``lrx_elastic``
     - asynchronous FIFO from ``rx_clk`` into ``core_clk``, 32 x 41
     - ``units/lane.rst``
   * - lane
     - ``lrx_marker_align``
     - marker search, record numbering, end-of-record padding
     - ``units/lane.rst``
   * - lane
     - ``lrx_threshold``
     - running mean (baseline) and mean absolute deviation
     - ``units/lane_dsp.rst``
   * - lane
     - ``lrx_correlator``
     - 16-chip code correlation, four outputs a cycle, candidates
     - ``units/lane_dsp.rst``
   * - lane
     - ``lrx_capture``
     - 32-sample windows into two ping-pong SRAM banks
     - ``units/lane.rst``
   * - lane
     - ``lrx_readout``
     - bank handover and the registered read port to the top
     - ``units/lane.rst``
   * - top
     - ``lrx_deskew``
     - shot queue, common marker release, skew and marker faults
     - ``units/top.rst``
   * - top
     - ``lrx_templates``
     - 256 pulse codes of 16 chips in one SRAM
     - ``units/top.rst``
   * - top
     - ``lrx_fitter``
     - window fetch and the EM fit, six iterations
     - ``units/fitter.rst``
   * - top
     - ``lrx_report_fifo``
     - 256 reports of 64 bits in two two-port SRAMs
     - ``units/top.rst``
   * - top
     - ``lrx_apb_regs``
     - APB3 registers, shadow and status transfer to and from the core
     - ``units/top.rst``

SRAMs, clock gates and synchronizers are used only through the wrappers
``lrx_sram_1p_256x48``, ``lrx_sram_1p_256x16``, ``lrx_sram_2p_256x32``,
``lrx_clock_gate``, ``lrx_sync`` and ``lrx_reset_sync``. The eleven SRAMs
are two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` in each lane, one
``RM_IHPSG13_1P_256x16_c2_bm_bist`` for the templates and two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the report FIFO.

Data flow
---------

A shot starts at the laser timing unit, which raises ``shot_trig``. The
deskew control queues the shot with its sequence number and its pulse code,
read from the template SRAM. Meanwhile each lane searches its sample stream
for the word that carries the marker bit, holds that word at the head of its
elastic buffer and raises ``mark_ready``. When every enabled lane is ready
the deskew control pulses ``mark_release`` to all of them on one core cycle,
together with the shot's code and sequence number. A lane raises
``mark_ready`` as soon as the marker reaches its buffer head, even while it
still sends the previous record's padding, and starts popping once that
padding is out. Lanes can therefore start a record up to 14 core cycles
apart. Each lane numbers its words from its own marker, so nothing
downstream depends on a common start cycle, and the lanes' clocks differ by
at most 200 ppm, so the records drift apart by under one word over 4,096
words.

In a lane the words pass through the threshold, which keeps the baseline and
the mean absolute deviation (MAD) over the last ``THRESHOLD_WINDOW``
samples, and through the correlator, which correlates the baseline-free
samples with the shot's code. A sample position whose correlation reaches
``cfg_thr_scale`` times the MAD plus ``cfg_thr_offset`` is a candidate. The
capture then writes 8 words (32 samples) starting ``cfg_pre_words`` words
before the candidate word into the write bank, with a 64-bit header spread
over the words' tag bytes. A bank holds 32 windows. A full bank, or any
non-empty bank while the read side is free, is handed to the read side.

The fitter fetches windows round-robin from the lanes' read banks into a
double-buffered store, fits each one, and writes one report per echo into
the report FIFO, which drives ``rpt_valid`` and ``rpt_data`` towards the
processor.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - period
     - contents
   * - ``core_clk``
     - ``core_clk`` (both levels)
     - 7.1428 ns (140 MHz)
     - everything after the elastic buffers
   * - ``rx_clk`` (lane), ``rx_clk0`` to ``rx_clk3`` (top)
     - ``rx_clk``, ``rx_clkN``
     - 8.0 ns (125 MHz)
     - write side of lane N's elastic buffer
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz)
     - APB slave and its register file

All clocks of the functional mode are asynchronous to each other. The lane
clocks come from each PHY's recovered clock and may differ from each other
by up to 200 ppm. Every crossing goes through ``lrx_sync`` (two flops), a
Gray-coded pointer or count, or a request and acknowledge handshake whose
data is held stable while it is sampled. Each crossing's datapath is bounded
to one destination period in the constraints, and each Gray bus also to a
bit-to-bit spread of 1.0 ns, which our own script measures on the layout.

The core clock insertion is at most 5.1 ns to partition flops, with skew of
0.6 ns within a partition and 0.8 ns across the hierarchy. Each lane clock
has insertion of at most 4.6 ns and skew of 0.5 ns. Setup uncertainty is 3%
of each period and hold uncertainty 50 ps.

Modes
-----

The design is timed in two modes. In ``func`` the clocks above run. In
``shift`` every clock port is driven by the tester's 25 MHz clock (40 ns),
with ``scan_en`` and ``test_mode`` at 1. Clock multiplexing for test is
outside the block. The shift constraints create one 40 ns clock per clock
port, all with the same waveform and timed together, because each port
budget counts from its own clock's mean arrival. The sg13g2 scan flip-flops
check their D pin whatever the scan enable, so every crossing keeps its
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` in the
shift constraints too. Otherwise a pclk register feeding a core shadow
register would need about 2.3 ns of hold across the insertion difference of
the two trees.

Scan flip-flops replace every flip-flop. Chains stay inside one clock domain
and one level, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The lane has five chains (0 to 2 in the core
domain, 3 and 4 in the rx domain). The top has five of its own (0 to 3 core,
4 pclk) on ``scan_in[4:0]``, and lane N's chains pass straight through on
``scan_in[5N+9:5N+5]``. Clock gates are held open by their test enable
during shift.

Resets
------

Resets are active low, asserted asynchronously and released synchronously.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - synchronized
     - clears
   * - ``core_rst_n``
     - once at the top, then one pipeline register in each lane
     - every lane's core side and the top's core side
   * - ``rx_rst_nN``
     - inside lane N
     - lane N's elastic buffer write side
   * - ``presetn``
     - in the pclk domain
     - the APB slave and its register file

The lane's pipeline register sits in ``lrx_reset_sync``, so the top and all
four lanes leave reset on the same core cycle. Every reset synchronizer,
that register included, is bypassed in ``test_mode`` so that resets are
controlled from the pins and a reset register in a scan chain never clears
the lane during shift.

Every crossing is cleared when either of its two domains is reset. Where the
other domain keeps running, the reset reaches it through a two-flop
synchronizer and acts there as a synchronous clear, so its asynchronous
assertion never disturbs registers that running logic samples. The effect
of each reset alone, and its minimum length, are given in the interface
specification. No port accepts a transfer while the logic behind it is in
reset.

Throughput
----------

The lanes run at full rate and never stall. A word that cannot be processed
is counted as a slip or a drop. The fitter issues one responsibility (one
sample, one component) per core cycle, 128 per iteration, and finishes an
iteration within 160 core cycles. Six iterations take at most 960 cycles, so
the block fits at least 145,000 windows a second. Fetch, initialization,
buffer swap and report writing overlap the fit.

Sizing
------

The threshold window length is the parameter that moves the size most. It
is 64 samples in the plan and may be set between 32 and 128 (a multiple of
4) after trial synthesis, to come nearest the estimates of about 16,000
cells a lane and 14,000 at the top. The synthesized counts and the value
chosen are recorded in the runs table.

The window is set to 128 samples, the largest accepted, and the planned
sizes are corrected to what the design needs. The lane synthesizes to about
14,800 cells (14,840 in run lane-18, after the window header's unread peak
fields were removed), below the estimate of 16,000. The top synthesizes to
about 24,900 cells (24,870 in run top-20) against 14,000, because the EM
fitter, with its two 16-bit multipliers, its reciprocal and exponential
tables and the pipeline registers that hold the 160-cycle iteration, is
about 18,000 cells on its own. Placed, the levels hold 112,558 standard
cells in all (32,542 in the top and 20,004 in each of the four lanes, with
buffers, clock cells, ties and taps, without fill and decap) against the
estimate of about 78,000. Nothing was added to reach a size and no function
was cut to meet one.
