Lane control
============

The lane partition ``lrx_lane`` moves one PHY word stream into the core
clock, cuts it into records on the shot markers, and stores a window of 8
words around every candidate echo that the threshold and correlator find.
This section covers the control path: the elastic buffer, marker alignment,
candidate capture and readout. The threshold and correlator are described in
the lane DSP section, and the ports and the readout protocol in the
interface specification, Lane partition ports.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - clock
   * - elastic buffer
     - ``lrx_elastic``
     - write side on ``rx_clk``, read side on ``core_clk``
   * - marker alignment
     - ``lrx_marker_align``
     - ``core_clk``
   * - candidate capture
     - ``lrx_capture``
     - ``core_clk``
   * - readout
     - ``lrx_readout``
     - ``core_clk``
   * - two window banks
     - ``lrx_sram_1p_256x48``
     - ``core_clk``

In normal operation the PHY writes one word every ``rx_clk`` cycle and the
core side takes one word per core cycle whenever the buffer holds one, so
during a record the buffer holds little more than the words in flight
through its synchronizers. A record starts when the top
releases the marker held at the buffer head. Its words go to the threshold
with their record word index, and after the last word marker alignment sends
padding words, so that the correlator and the capture can finish the
record's last echoes without seeing the next shot. Windows collect in the
write bank, which is handed to the top whenever the top's side is free.

Elastic buffer
--------------

The buffer has 32 entries of 41 bits (40 data bits and the marker bit).
The PHY inputs are registered on ``rx_clk`` first, and a registered word
with ``rx_valid`` set is written into the entry addressed by the write
pointer. Each entry is a row of flip-flops behind its own clock gate
(``lrx_clock_gate``), which is enabled only for the entry being written.
The gates are held open by ``scan_en`` during shift.

The write and read pointers are 6-bit counters that cross as Gray codes
through ``lrx_sync``. Each synchronized pointer passes one more register
(the third stage) before it is used. The buffer is empty when the read
pointer equals the synchronized write pointer, and full when the two Gray
codes differ exactly in their two top bits. The read side keeps a head
register that is loaded from the entry at the read pointer as soon as the
head is empty or being popped, so marker alignment always looks at a
registered word. The head holds one word beyond the 32 entries, so while
a lane holds its marker the buffer keeps the marker and the next 32 words,
and the 33rd word after the marker is a slip.

A word registered while the buffer is full is not written. This is a slip.
The write side counts slips in a 4-bit Gray counter that crosses to the
core side like a pointer. The core side keeps its own count, steps it by
one whenever the two differ, and pulses ``stat_slip`` each time, so every
slip gives exactly one pulse. The core side is faster than the write side,
so its count never falls more than the synchronizer latency behind.

Reset copies
~~~~~~~~~~~~

Each side is cleared when either domain is reset. The write side gets a
copy of the lane's core reset through a two-flop ``lrx_sync`` on
``rx_clk``, and the read side gets a copy of the rx reset through a
two-flop ``lrx_sync`` on ``core_clk``. Both copies act as synchronous
clears, so their asynchronous assertion never reaches a register that the
running side samples. The clear sets the pointer, the slip count and the
third stage of the incoming pointer to zero, and blocks writes or reads
while it lasts.

An asynchronous reset of one side sets its pointer to zero at once. The
other side sees that jump through three stages, but its clear through only
two, so the clear always arrives no later than the disturbed pointer and
the disturbed value is never used. The synchronizers themselves reset to 0,
which reads as "the other side is in reset", so each side comes out of its
own reset with the buffer cleared.

Depth
~~~~~

The buffer must hold every word that arrives while the lane waits to start
a record. We count, for the worst lane, the words written from its marker
until the write side sees the marker's entry freed. The figures below use
the worst synchronizer case (one extra cycle for metastability).

.. list-table:: Latencies
   :header-rows: 1
   :widths: 60 40

   * - step
     - worst time
   * - pin to entry (input register)
     - 8.0 ns
   * - write pointer to read side (3 stages and 1 extra)
     - 28.6 ns
   * - head register and pop
     - 14.3 ns
   * - padding after the last word, P = 18
     - 128.6 ns
   * - read pointer to write side (3 stages and 1 extra)
     - 32.0 ns

Take two lanes with 8 words of skew. The early lane A gets its marker at
time 0 at the pin. Its last record word was at -8 ns and left the head at
about 43 ns, so its padding ends at 171 ns and word 0 is popped at about
179 ns. The late lane B gets its marker at 64 ns. B's marker is at the head
by about 116 ns and ``mark_ready`` is set at 123 ns. The top's input
register, the release register and the lane's input register bring
``mark_release`` back at 144 ns, which is before A's padding ends. A's write
side sees the marker's entry freed at 211 ns, so A holds 27 words. B's own
padding ends at 235 ns, its word 0 is popped at 243 ns and its write side
sees the entry freed at 275 ns, which is 27 words after its marker.

At most 27 of the 32 entries are used, which leaves 5 words. The drift
between lanes at 200 ppm is under one word in a record of 4,096 words and
is already inside this margin. The 8 words of skew do not add to this
figure until the skew exceeds about 12 words, because the release arrives
before the lanes' padding ends.

The figure assumes that the buffer was at its steady state of about 10
words (the synchronizer latencies) when the record ended. After a record
start the buffer drains at the difference of the two clock rates, one word
for every 8.3 words written, so it takes about 150 words to get back to
that state. Consecutive markers must therefore be at least 160 words apart
at the full PHY rate. Closer markers, as in a broken marker sequence, can
slip, and every slip is counted.

This works because ``mark_ready`` is raised as soon as the marker is at the
head, while the previous record's padding is still being sent, and a
released lane starts its record when its padding is done. If the lane
waited for the padding before raising ``mark_ready``, lane A would have to
hold about 38 words and would slip. A released lane therefore starts up to
14 cycles after the others (P minus the 4 cycles of the release path).
Records are numbered from each lane's own marker, so nothing downstream
depends on a common start cycle.

Marker alignment
----------------

Marker alignment has three states.

.. list-table:: Marker alignment states
   :header-rows: 1
   :widths: 14 86

   * - state
     - action
   * - hunt
     - Pops and discards every word without the marker bit. A marker word
       at the head moves to hold.
   * - hold
     - Keeps the marker at the head and drives ``mark_ready``. On
       ``mark_release`` it loads the registered ``cfg_*`` and moves to run.
       On ``mark_drop`` it pops the marker and returns to hunt. A release
       wins over a drop in the same cycle.
   * - run
     - When no padding is pending, sends one word per cycle whenever the
       head holds one, numbered from 0. Word 0 is the held marker itself.
       After word ``cfg_shot_words`` - 1 the record ends and the state
       returns to hunt. A marker at the head after word 0 ends the record
       early, counts a short record and moves to hold without popping it.

Words are discarded in hunt also while padding is being sent, because
discarding does not use the word stream. ``mark_release`` and ``mark_drop``
are ignored outside hold.

The word stream to ``lrx_threshold`` comes straight from registers.

.. list-table:: Word stream
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - width
     - meaning
   * - ``word_valid``
     - 1
     - a word this cycle
   * - ``word_data``
     - 40
     - four samples, 0 on padding words
   * - ``word_pad``
     - 1
     - padding word
   * - ``word_index``
     - 14
     - record word index, continued through the padding
   * - ``word_first``
     - 1
     - word 0 of a record
   * - ``word_abort``
     - 1
     - first padding word after an aborted record

The threshold and correlator pass one flag (their ``last`` port) through
unchanged beside the padding flag. The lane connects ``word_abort`` to it,
and the capture receives the abort in order with the words.

Padding
~~~~~~~

Every record end (by count, by a marker or by an abort) is followed by
P = 11 + max(``cfg_pre_words``, 2) padding words on consecutive cycles, 13 to
18. The correlator looks 4 words ahead, a window can end 7 words after the
record's last word, and the capture writes with a lag of
max(``cfg_pre_words``, 2) words. For example, with ``cfg_pre_words`` 2 and a
last word L, a candidate in word L opens words L to L+7 if the previous
window ended at L-1. Word L+7 is written when word L+9 reaches the capture,
which needs word L+13 at the correlator input.

Configuration
~~~~~~~~~~~~~

The ``cfg_*`` inputs are registered every cycle. On ``mark_release`` the
registered values are copied into the record's registers, which marker
alignment uses from then on. The values for the threshold and correlator
(``cfg_code``, ``cfg_thr_scale``, ``cfg_thr_offset``) are copied again when
word 0 is sent, so they change in the same cycle that ``word_first`` is
first presented and stay until the next word 0. Padding of the previous
record may still be in flight when a release arrives, and this second copy
keeps its configuration intact. The capture takes ``cfg_pre_words``,
``cfg_shot_seq`` and ``cfg_lane`` into a queue of two records when word 0 is
sent, and pops it when the record's word 0 comes out of the correlator.

Aborts
~~~~~~

The core-side copy of the rx reset flushes the buffer and the head. If a
record was released and its word 0 has been sent, the record is aborted:
``stat_abort`` pulses, P padding words follow with ``word_abort`` on the
first, and the state returns to hunt. If the record was released but its
word 0 has not been sent (the previous padding is still running),
``stat_abort`` pulses, no words are sent and the running padding is
completed. A held marker is lost without a count and ``mark_ready`` falls.
A release or drop in the same cycle as the flush is ignored.

Candidate capture
-----------------

The capture sees the correlator's output stream, one word at a time with
its samples, index, flags, baseline and hits. The words pass an input
register, where the window start and the write position of each word are
computed and the lag is decoded into select lines, and the window logic
works on the registered word. The capture keeps the last 7 words in a
history, so that a window can reach ``cfg_pre_words`` words into the past.
Each word is written into one of 7 entries at a write pointer, which is
cleared by the core reset and advances with every word, and is read back 7
words later at the latest. The read select is decoded at the input register
from the lag and the pointer after that cycle's write, so the read is an
AND-OR of the entries. For example, when the pointer has moved to 2, entry
1 holds the newest word, and a lag of 3 reads entry 6 (2 - 3 + 7). Only the
written entry is clocked, so each entry is clocked once in 7 words.

A word with any hit bit set is a candidate unless it is padding, or it lies
inside the last window opened in this record. A candidate in word c opens a
window at start = c - ``cfg_pre_words``, or directly after the previous
window's last word if that is later (a chained window). The window covers
words start to start + 7. For example, with ``cfg_pre_words`` 2, a
candidate in word 100 opens words 98 to 105. A second echo whose first hit
is in word 104 lies inside that window and opens nothing. One whose first
hit is in word 106 opens words 106 to 113 with ``chained`` set, although the
first window is still being written at that point. No echo after the
first window is lost this way, and at most two windows are open at once.

The capture writes the stream to the window bank with a fixed lag of
max(``cfg_pre_words``, 2) words. When the word with index i arrives, record
word i - lag is written to its window, one SRAM word per stream word. Word j
of a window goes to address ``{slot, j}`` together with byte j of the
header. The header layout is in the interface specification, Window
format. Its bytes 5 to 7 are always 0. The lag sets the padding length
(see Padding), so its minimum of 2 words is kept.

A window takes the next free slot of the write bank when it opens. When the
bank already holds 32 windows, the window is dropped: ``stat_drop`` pulses
once and the window's words still count as covered, so one echo gives one
drop. A window completes when its word 7 is written, which pulses
``stat_window``.

At the word 0 of a record the history entries from before word 0 read as
padding words at the baseline of word 0 (``(baseline + 2) >> 2``, like the
threshold's padding), with indices -1 to -7, so that a window near the start
never holds the previous record's samples. Normally the correlator's last
padding words already hold this value. The refill matters for the first
record after a core reset, whose history is otherwise undefined. A ``word_abort`` discards every window that
is not yet complete and gives its slot back.

Readout
-------

The two SRAMs are used ping-pong: one is the write bank, the other is held
for the top to read. The write bank is handed over when three conditions
hold in one cycle: the read side is free, no window is open, and the write
bank holds at least one window. The banks then swap, ``win_bank_ready`` is
set and ``win_count`` takes the number of windows. A window that opens in
the swap cycle goes into slot 0 of the new write bank.

Reads of the held bank follow the timing in the interface specification.
The SRAM read data goes into a register at each SRAM's pins and from there
through the bank select into the ``win_rd_data`` register. ``win_free``
clears ``win_bank_ready`` and ``win_count`` on the next edge, and the read
side stays busy for one more cycle before a new bank can be handed over.

Status
------

Each case that loses or cuts short something reaches exactly one counter.

.. list-table:: Status pulses
   :header-rows: 1
   :widths: 18 82

   * - pulse
     - case
   * - ``stat_slip``
     - a registered word meets a full buffer (once per word)
   * - ``stat_short``
     - a marker arrives after word 0 of a record
   * - ``stat_abort``
     - an rx reset reaches a released record
   * - ``stat_drop``
     - a window opens while the write bank holds 32 windows
   * - ``stat_window``
     - a window is completely written

Words before a marker, a marker dropped by the top, a candidate inside an
open window and words that arrive while either side is in reset are not
counted. A window discarded by an abort is covered by ``stat_abort``.

Resets
------

``core_rst_n`` is the top's synchronized reset. One register in
``lrx_reset_sync`` delays it to the lane's core tree, so the lane leaves
reset on the same edge as the top. ``rx_rst_n`` is synchronized by two
flip-flops in ``lrx_reset_sync`` on ``rx_clk``. In ``test_mode`` both are
bypassed and the pin drives the tree.

.. list-table:: Reset effects
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect when asserted alone
   * - ``rx_rst_n``
     - The write side is cleared at once. Its copy on ``core_clk`` flushes
       the head and the read pointer, aborts an open record and drops a held
       marker (see Aborts). Windows already complete, both banks and the
       read side are kept. Writes resume once the write side has left reset
       and its copy of the core reset shows the core running, from the
       word sampled at the fourth ``rx_clk`` edge after ``rx_rst_n`` rises.
   * - ``core_rst_n``
     - Every core-side register is cleared: marker alignment hunts, both
       banks are empty, no window is open, every output is 0. Its copy on
       ``rx_clk`` clears the write pointer and discards words until the
       copy releases. The first word accepted is given in the interface
       specification, Lane partition ports, Resets.

The minimum lengths follow from the clears that must complete before the
reset ends. For ``rx_rst_n`` the core-side copy needs up to 3 core edges to
assert and one more to clear the read pointer, and the read pointer must be
0 before the write side samples it again, so ``rx_rst_n`` must stay low for
at least 5 ``core_clk`` periods (36 ns) with ``core_clk`` running. For
``core_rst_n`` the copy needs up to 3 ``rx_clk`` edges to assert and one
more to clear the write pointer, which must be 0 before the read side
samples it, so ``core_rst_n`` must stay low for at least 6 ``core_clk``
periods (43 ns, more than 5 ``rx_clk`` periods) with ``rx_clk`` running. If
the PHY clock is stopped, ``rx_rst_n`` must be asserted with the core reset.

Clock gates
-----------

Most lane registers that are loaded under an enable hold their value in
nearly every core cycle, because a lane sees a word in only about 2% of
them. Each such group of 14 or more flip-flops is clocked through its own
``lrx_clock_gate``, enabled by the condition that loads it, so it needs no
hold multiplexer and its clock pins are idle between loads. The gates are
held open by ``scan_en`` during shift, as are the elastic buffer's entry
gates and the threshold's and correlator's gates.

.. list-table:: Gated register groups of the control path
   :header-rows: 1
   :widths: 22 38 12 28

   * - unit
     - registers
     - flip-flops
     - enable
   * - elastic buffer
     - head word and marker
     - 41
     - head load
   * - marker alignment
     - ``record_*`` configuration
     - 67
     - release in the hold state
   * - marker alignment
     - ``dsp_*`` configuration
     - 40
     - word 0 sent
   * - capture
     - record queue entries
     - 26
     - record pushed
   * - capture
     - record's pre-words, lag, shot and lane
     - 16
     - record taken
   * - capture
     - history, 7 entries of 40
     - 280
     - word valid at the write pointer
   * - capture
     - next free word index
     - 14
     - candidate
   * - capture
     - back window
     - 32
     - window opened behind the front
   * - readout
     - ``win_rd_data``
     - 48
     - read data at the pins valid

The front window stays on the free clock, because it is loaded in every
cycle in which no window is open.

Verification
------------

``model/lane.py`` is the bit-exact word-level model. It takes the words that
reach the core side, as (data, marker) pairs with an ``rx_reset`` mark where
the buffer was flushed, and one configuration (or a drop) for every held
marker. It runs marker alignment, the threshold and correlator model of
``model/lane_dsp.py``, and the capture, and returns the windows as lists of
eight 48-bit words with their headers, and the counts of short records,
aborts, drops and windows. The model assumes that banks are freed in time,
or with ``reader="stalled"`` that the first bank handed over is never freed.
