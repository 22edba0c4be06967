Lane partition ports
--------------------

``lrx_lane`` is placed four times. Each copy takes one PHY word stream on its
own ``rx_clk`` and gives the top a marker handshake, a window readout port
and status pulses, all in the core domain. Every core-domain output comes
from a register, and every core-domain input except the clocks goes
straight into a register. The PHY inputs are registered on ``rx_clk``.

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``rx_clk``
     - in
     - 1
     - PHY word clock, 125 MHz
   * - ``rx_rst_n``
     - in
     - 1
     - PHY reset, active low, synchronized inside the lane
   * - ``rx_data``
     - in
     - 40
     - four 10-bit samples, sample 0 (the earliest) in bits 9:0
   * - ``rx_marker``
     - in
     - 1
     - this word is the first word of a shot
   * - ``rx_valid``
     - in
     - 1
     - a word is presented at this ``rx_clk`` edge
   * - ``core_clk``
     - in
     - 1
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low; one pipeline
       register in the lane drives the lane's core tree
   * - ``mark_ready``
     - out
     - 1
     - a marker word is held at the head of the elastic buffer
   * - ``mark_release``
     - in
     - 1
     - one-cycle pulse: start a record on the held marker and load
       ``cfg_*``
   * - ``mark_drop``
     - in
     - 1
     - one-cycle pulse: discard the held marker
   * - ``cfg_shot_words``
     - in
     - 13
     - record length in words, 1 to 4,096
   * - ``cfg_pre_words``
     - in
     - 3
     - words captured before the candidate word, 0 to 7
   * - ``cfg_thr_scale``
     - in
     - 8
     - threshold scale, unsigned 4.4 fixed point
   * - ``cfg_thr_offset``
     - in
     - 16
     - threshold offset in correlation units, unsigned
   * - ``cfg_code``
     - in
     - 16
     - pulse code of the shot, bit c = 1 for chip c = +1, chip 0 against
       the earliest sample
   * - ``cfg_shot_seq``
     - in
     - 8
     - shot sequence number, written to the window header
   * - ``cfg_lane``
     - in
     - 2
     - lane number, written to the window header
   * - ``win_bank_ready``
     - out
     - 1
     - a bank of windows is held for reading
   * - ``win_count``
     - out
     - 6
     - windows in the held bank, 1 to 32, valid while ``win_bank_ready``
       is 1
   * - ``win_rd_req``
     - in
     - 1
     - read one word of the held bank
   * - ``win_rd_addr``
     - in
     - 8
     - ``{slot[4:0], word[2:0]}``
   * - ``win_rd_data``
     - out
     - 48
     - read data, samples in bits 39:0 and the tag byte in bits 47:40
   * - ``win_rd_valid``
     - out
     - 1
     - ``win_rd_data`` holds the answer to a request
   * - ``win_free``
     - in
     - 1
     - one-cycle pulse: the top has finished with the held bank
   * - ``stat_slip``
     - out
     - 1
     - pulse: one word was presented while the elastic buffer was full
   * - ``stat_short``
     - out
     - 1
     - pulse: a record ended early on a marker
   * - ``stat_abort``
     - out
     - 1
     - pulse: a released record was aborted by ``rx_rst_n``
   * - ``stat_drop``
     - out
     - 1
     - pulse: a window was dropped because the write bank was full
   * - ``stat_window``
     - out
     - 1
     - pulse: a window was written completely
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``
     - in
     - 5
     - chains 0 to 2 in the core domain, 3 and 4 in the rx domain
   * - ``scan_out``
     - out
     - 5
     - tied to 0 until the chains are stitched

Marker handshake
~~~~~~~~~~~~~~~~

The lane discards words until a word with ``rx_marker`` set reaches the
head of its elastic buffer, holds it there and raises ``mark_ready``. The
previous record's padding may still be in progress at that point. A
``mark_release`` or ``mark_drop`` is acted on only while ``mark_ready`` is 1
and is ignored otherwise. If both are 1 in one cycle, the release wins.

The ``cfg_*`` inputs are registered on every core edge, and the values
registered at the same edge as ``mark_release`` = 1 belong to that record.
The top must therefore present the shot's ``cfg_code`` and ``cfg_shot_seq``
in the cycle it drives ``mark_release``. ``mark_ready`` is 0 after the
first core edge following the edge that registered the release or drop.

A released record starts once the previous record's padding is done, at
most 18 core cycles after the release. From then on the lane takes one word
a cycle whenever the buffer has one. Records of different lanes may start
up to 14 cycles apart, and each lane numbers its words from its own marker.
At the full PHY rate, markers must be at least 160 words apart, otherwise
the elastic buffer can overflow (counted by ``stat_slip``).

Window readout
~~~~~~~~~~~~~~

The lane writes windows into one of its two banks while the top reads the
other. ``win_bank_ready`` and ``win_count`` change only together, on the
same edge.

A read request registered at core edge k (``win_rd_req`` = 1 before edge k)
is answered after edge k+3, when ``win_rd_data`` holds the word and
``win_rd_valid`` is 1 for one cycle. Requests may be issued on every cycle.
``win_rd_valid`` is 0 in every other cycle. A request registered at edge k
is served if ``win_bank_ready`` is 1 after edge k and is ignored otherwise.
So a request registered at the same edge as ``win_free`` is served, and
one registered at any later edge is ignored until the next bank is held.
A slot at or above ``win_count`` returns stale data.

When ``win_free`` = 1 is registered at edge k, ``win_bank_ready`` is 0 after
edge k+1 and stays 0 at least until edge k+3. The top must ignore
``win_bank_ready`` for 3 cycles after it drives ``win_free``. A full bank,
or a non-empty bank with no window being written, is handed over as soon
as the read side is free.

Window format
~~~~~~~~~~~~~

A window is 8 consecutive words of a record, word j of the window in SRAM
word j of its slot. Bits 39:0 hold the four samples of the record word
(sample 0 in bits 9:0). Padding words hold the baseline as a sample code.
Bits 47:40 hold byte j of the window's 64-bit header.

.. list-table:: Window header
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 13:0
     - ``start_word``
     - record word index of window word 0, two's complement; negative when
       the window starts in the padding before word 0
   * - 21:14
     - ``shot_seq``
     - ``cfg_shot_seq`` of the record
   * - 33:22
     - ``baseline``
     - baseline of the candidate word, unsigned 10.2 fixed point
   * - 35:34
     - ``lane``
     - ``cfg_lane`` of the record
   * - 36
     - ``chained``
     - 1 when the window starts directly after the previous window
       instead of ``cfg_pre_words`` before its candidate
   * - 63:37
     - (zero)
     - always written as 0, so tag bytes 5 to 7 of a window are 0

Resets
~~~~~~

.. list-table:: Lane resets
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect when asserted alone
     - minimum length
   * - ``rx_rst_n``
     - The elastic buffer is flushed. An open record is aborted: its
       partial window is discarded and ``stat_abort`` pulses once. A held
       marker is discarded and ``mark_ready`` falls. Words are accepted
       again from the word sampled at the fourth ``rx_clk`` edge after the release.
     - 5 ``core_clk`` periods (36 ns), with ``core_clk`` running
   * - ``core_rst_n``
     - Every core-side register of the lane is cleared: no marker is held,
       both banks are empty, all outputs are 0. The elastic buffer is
       flushed through the synchronized copy on ``rx_clk``. Counting
       ``rx_clk`` edges from the ``core_clk`` edge at which the lane leaves
       reset (the first that registers ``core_rst_n`` = 1), every word
       sampled before the second edge is discarded and every word from the
       third edge on is accepted. The word at the second edge is accepted
       unless the first edge comes too soon after that ``core_clk`` edge
       for the synchronizer to take the release.
     - 6 ``core_clk`` periods (43 ns), with ``rx_clk`` running or
       ``rx_rst_n`` asserted too

No input is acted on while the logic behind it is in reset. The lane leaves
the core reset on the same edge as the top, so a request that the top makes
in its first cycle out of reset is taken.
