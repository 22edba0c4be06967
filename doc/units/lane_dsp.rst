Lane DSP
========

Each lane finds its candidate echoes with two units in series. The dynamic
threshold ``lrx_threshold`` keeps a running baseline and mean absolute
deviation (MAD) of the lane's samples. The code correlator
``lrx_correlator`` matches the shot's 16-chip pulse code against the
samples at four positions per word, subtracting the baseline, and flags a
candidate where a correlation reaches a threshold set by the MAD. Both run on
``core_clk`` at one word per cycle and never stall.

The word stream comes from marker alignment and the results go to candidate
capture, both described in the lane control section. Every output of both
units is a register.

Formats
-------

Samples are 10-bit unsigned ADC codes, four to a word, sample 0 (the
earliest) in bits 9:0. Baseline and MAD are unsigned 10.2 codes, so a
baseline code of 2,050 means 512.5 ADC codes. Correlations are 16-bit two's
complement in ADC codes. ``W`` stands for the parameter
``THRESHOLD_WINDOW`` (a multiple of 4 from 32 to 128, 64 by default) and
``m = W/4`` for the window length in words.

Dynamic threshold
-----------------

The window slides by whole words, so we never need single samples back. The
threshold keeps one sum per word in two delay lines of ``m`` entries: the
word's sample sum (12 bits) and the sum of its four absolute deviations
(14 bits). The lines move only on real words. Two running totals, ``S`` over
the sample sums and ``D`` over the deviation sums, are updated by adding the
new entry and removing the one that falls out of the line.

Every word, real or padding, leaves with the baseline and MAD of the ``W``
real samples before it:

.. math::

   b = \left\lfloor \frac{S + \lfloor m/2 \rfloor}{m} \right\rfloor ,
   \qquad
   \mathit{mad} = \left\lfloor \frac{D + W/2}{W} \right\rfloor

Both are rounded to the nearest code. A real word with samples ``x0`` to
``x3`` then adds ``x0 + x1 + x2 + x3`` to the sample line and

.. math::

   d = \sum_{i=0}^{3} \left| 4 x_i - b \right|

to the deviation line. So each sample's deviation is taken from the
baseline in force when it arrives, the one that leaves with its own word.

Take a lane at a steady level of 500 codes with noise of 10 codes r.m.s.
After the first 2W real samples the baseline sits near 2,000 and the MAD
near 32 (8 codes, the MAD of Gaussian noise being 0.80 of its standard
deviation).

Padding
~~~~~~~

Marker alignment follows every record with padding words, so that the
correlator and capture can finish the record's last words. The threshold
gives each padding word four samples equal to the baseline rounded to a whole
code, ``(b + 2) >> 2``, and leaves both lines and both totals alone. The
baseline and MAD therefore hold from the last real word of one record to the
first real word of the next.

Padding must stay out of the statistics because it has no spread. With the
noise above (MAD 8 codes) and ``cfg_thr_scale`` at 25/16, the threshold is
25 x 8 = 200, five standard deviations of the 16-chip sum (whose standard
deviation is 4 x 10 = 40). Had the 44 padding samples of a 64-sample window
entered the sums, only 20 real deviations would remain, the MAD would fall to
about 2.5 codes and the threshold to 62.5, or 1.6 standard deviations. Every
record would then start with a stretch in which noise opens windows.

Start after reset
~~~~~~~~~~~~~~~~~

A core reset empties both lines and resets both totals, and records never
do. After a
reset the baseline rises from zero to the true level over the first ``W``
real samples, and the MAD, taken against that rising baseline, is too large
until about 2W samples have passed. A large MAD raises the threshold, so the
lane tends to miss echoes rather than open false windows in that time.

Implementation
~~~~~~~~~~~~~~

Each delay line is an ``lrx_delay_line``: ``m`` entries that stay in place,
a write pointer that steps on each real word, and one clock gate for each
entry, open only when the pointer is at that entry. A real word therefore
clocks one entry of each line instead of all ``m``. The entry at the pointer
is the one that a shift line would put out, the word written ``m`` writes
ago. It is read a write ahead, from the entry after the pointer, into a
register of its own, so the totals' one-cycle loop starts at a register and
not at a 32-to-1 multiplexer. With ``W`` = 128 a lane holds 32 entries of 12
and 14 bits. Shifting lines clocked all 832 of those flip-flops on 71% of
core cycles at full rate (release 1.4), and the pointer lines clock 26 of
them, 28 with the two output registers, on each real word.

The entries are not reset. Instead,
a count of the real words since reset keeps the leaving entry out of the
totals until the line has been filled once, which gives the same result as a
line of zeros. For the deviation total the count sets a flag register when
the line is full, so the total's one-cycle loop sees a flag instead of a
count compare. The totals do not start from zero at reset but from ``m/2``
(rounded down) and ``W/2``, the rounding terms of the two divisions, which
therefore need no adder.

The two totals and their counts are clocked through gates of their own,
enabled by real words like the delay lines. These gates are also open while
the reset is asserted. In a two-state simulation a reset that is low from
time zero makes no edge, so a register on a stopped clock would never take
its reset value there.

For a power-of-two window the divisions are shifts. For any other window the
power of two is shifted out and ``lrx_thr_divider`` divides by the odd factor
that remains (for ``W`` = 100 that is 25) by restoring division, a third of
the bits in each of three stages, because a single-cycle multiply by the
reciprocal misses 140 MHz by about 3 ns at the slow corner. The divisions run
every cycle on the totals and the words wait for them, which costs ``L - 1``
extra register stages on each side, with ``L`` = 1 for a power-of-two window
and 3 otherwise.

A deviation is kept for one stage as its ones' complement magnitude and its
sign, and the four signs are added back with the four magnitudes, so no
negation sits in series with the subtraction.

.. list-table:: Threshold pipeline (word sampled at edge k)
   :header-rows: 1
   :widths: 22 22 56

   * - stage
     - loaded at edge
     - work
   * - input
     - k
     - registers the word, adds its four samples
   * - sum
     - k + 1 to k + L
     - updates the sample line and ``S``, waits for the baseline division
   * - deviation
     - k + L + 1
     - ``4x - b`` for the four samples, padding substitution
   * - word deviation
     - k + L + 2
     - sum of the four deviations
   * - output
     - k + L + 3 to k + 2L + 2
     - updates the deviation line and ``D``, waits for the MAD division

The outputs of a word appear after edge k + 4 for a power-of-two window and
after edge k + 8 otherwise.

Code correlator
---------------

The correlation of word ``n`` at position ``p`` (0 to 3) assumes that the
pulse code starts at sample ``4n + p``:

.. math::

   c_p = \left\lfloor \frac{1}{4} \sum_{c=0}^{15}
         s_c \left( 4\, x_{4n+p+c} - b_n \right) \right\rfloor ,
   \qquad s_c = \begin{cases} +1 & \text{bit } c \text{ of }
   \texttt{cfg\_code} = 1 \\ -1 & \text{otherwise} \end{cases}

Chip 0 meets the earliest sample. All 16 terms use the baseline ``b_n`` of
word ``n``, the word in which the correlation starts, and the only rounding
is the floor at the end. The samples reach into the four following words, as
the threshold left them, so a correlation near a record's end includes
padding at the rounded baseline. The magnitude is at most 16 x 1,023 =
16,368.

The candidate threshold of word ``n`` is

.. math::

   T_n = \left\lfloor \frac{\texttt{cfg\_thr\_scale} \cdot
         \mathit{mad}_n}{4} \right\rfloor + \texttt{cfg\_thr\_offset}

with the scale unsigned 4.4 and the MAD as its 10.2 code. A scale of 1.0 is
therefore 16 times the MAD, the MAD summed over the 16 chips. For the noise
of the example above (MAD code 32) a scale of 25/16 (``cfg_thr_scale`` =
25) and no offset gives 25 x 32 / 4 = 200. Bit ``p`` of the hit vector is
set when ``c_p`` is at least ``T_n`` and word ``n`` is not padding, so no
candidate starts in padding.

Word ``n`` is output when word ``n + 4`` arrives. A word with the first flag
clears the four words held before it, which are never output. After a record
and its P padding words, the correlator has output every real word and the
first P - 4 padding words, and the record's last four padding words are
dropped when the next record starts. The first four words after a core reset
only fill the history.

Implementation
~~~~~~~~~~~~~~

The correlator holds four words and takes the fifth from its input, 20
samples in all. The history is clocked through a clock gate enabled by
``thr_valid``, and only its four valid bits are reset. A chip of sign -1 uses the inverted sample, 1,023 - x, so
every chip is an addition of a 10-bit value. Each position sums its 16
chips in four groups of four, and the groups are added in the next stage.
Each code bit selects the inversion of ten sample bits in every position,
so the code is held in four copies, one per position. Two copies hold the
code inverted and two are loaded through a second clock gate, because
synthesis would otherwise merge the copies back into one register.
The inversions and the baseline are taken out again by one correction per
word, in quarter codes and rounded up,

.. math::

   K = 4092\,N + b_n (16 - 2N), \qquad
   c_p = \sum_c y_c - \lceil K/4 \rceil

where ``N`` is the number of -1 chips and ``y_c`` the chip values after
inversion. ``K`` lies between 0 and 65,472.

The code and the scale are copied into the correlator when a first word
reaches it, and the offset one cycle later, when the word ahead of it has
made its last comparison. The previous record's last words thus finish with
their own settings. Marker alignment must hold ``cfg_code``,
``cfg_thr_scale`` and ``cfg_thr_offset`` at the record's values from the cycle
it presents the record's first word until ``2L + 4`` cycles later (6 for a
power-of-two window, 10 otherwise). Loading them with ``mark_release`` meets
this, because a record and its padding are always longer.

.. list-table:: Correlator pipeline (word n + 4 sampled at edge j)
   :header-rows: 1
   :widths: 22 22 56

   * - stage
     - loaded at edge
     - work
   * - history
     - j
     - shifts word ``n + 4`` in and word ``n`` out
   * - partial
     - j
     - group sums of four chips, ``b_n`` times half the chip sign sum, scale times MAD in two halves
   * - total
     - j + 1
     - chip sums, ``ceil(K/4)``, scale times MAD
   * - level
     - j + 2
     - correlations, ``T_n``
   * - output
     - j + 3
     - hits

From the threshold's input, the outputs of word ``n`` appear after edge
k + 8, where k is the edge at which word ``n + 4`` entered the threshold
(k + 12 for a window that is not a power of two). With words back to back
that is 12 (or 16) cycles after word ``n`` itself.

Ports
-----

.. list-table:: lrx_threshold
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - lane core clock and reset (asynchronous assert)
   * - ``scan_en``
     - in
     - 1
     - holds the clock gates open during scan shift
   * - ``word_valid``
     - in
     - 1
     - a word is presented; gaps are allowed
   * - ``word_data``
     - in
     - 40
     - four samples, ignored on padding words
   * - ``word_pad``
     - in
     - 1
     - padding word
   * - ``word_index``, ``word_first``, ``word_last``
     - in
     - 14, 1, 1
     - passed through with the word; ``word_first`` marks a record's first word
   * - ``thr_valid`` to ``thr_last``
     - out
     - as above
     - the same word, with padding samples substituted
   * - ``thr_baseline``
     - out
     - 12
     - baseline ``b`` of the word, U10.2
   * - ``thr_mad``
     - out
     - 12
     - MAD of the word, U10.2

``lrx_correlator`` has the same clock, reset and ``scan_en`` inputs and
takes the ``thr_*`` ports above as its inputs.

.. list-table:: lrx_correlator
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``cfg_code``
     - in
     - 16
     - pulse code, bit ``c`` = 1 for a +1 chip
   * - ``cfg_thr_scale``
     - in
     - 8
     - threshold scale, unsigned 4.4
   * - ``cfg_thr_offset``
     - in
     - 16
     - threshold offset in ADC codes
   * - ``dsp_valid``
     - out
     - 1
     - an output word
   * - ``dsp_data``, ``dsp_pad``, ``dsp_index``, ``dsp_first``, ``dsp_last``
     - out
     - 40, 1, 14, 1, 1
     - word ``n`` as the threshold gave it
   * - ``dsp_baseline``, ``dsp_mad``
     - out
     - 12, 12
     - ``b_n`` and ``mad_n``
   * - ``dsp_corr``
     - out
     - 64
     - ``c_p`` in bits ``16p + 15`` to ``16p``
   * - ``dsp_hit``
     - out
     - 4
     - candidates; 0 whenever ``dsp_valid`` is 0

The other data outputs hold no meaning while ``dsp_valid`` is 0.

Reference model
---------------

``model/lane_dsp.py`` is the bit-exact model of both units. ``LaneDsp(window)``
is their state after a core reset, and ``step(word, cfg)`` takes one
``Word`` (samples, pad, index, first, last) with a ``DspConfig`` (code,
scale, offset) and returns the threshold's output for that word and the
correlator's output, or ``None`` when the word only fills the history.
``record(words, cfg)`` feeds one record with its padding and returns the
outputs in the order the RTL gives them. The model is defined per word, so it
holds for any pattern of gaps in ``word_valid``, as long as the settings
follow the rule above.
