EM fitter
=========

``lrx_fitter`` resolves each captured window into at most four Gaussian
echoes. It fetches the windows of the four lanes in turn into a
double-buffered 32-sample store, picks starting components from the local
maxima of the window as the samples arrive, runs six
expectation-maximization iterations on a fixed 160-cycle schedule and
writes one report per component to the report FIFO. While one half of the
store is fitted, the next window is fetched into the other half, so a busy
fitter starts the next fit without a gap.

The model of the signal is a sum of Gaussians on the samples above the
baseline,

.. math::

   y_m = \max(0, x_m - b), \qquad
   y_m \approx \sum_k h_k \, 2^{-a_k (m - \mu_k)^2},
   \qquad a_k = \frac{\log_2 e}{2 \sigma_k^2}

where ``m`` is the sample index in the window (0 to 31), ``b`` the header
baseline rounded to whole codes, ``h_k`` the peak height, ``mu_k`` the mean
and ``sigma_k`` the standard deviation of component ``k``. Each sample is
taken as ``y_m`` observations at position ``m``, which is the usual EM for a
mixture fitted to a histogram.

The reference model is ``model/fitter.py``, and the RTL matches it bit for
bit. ``fit_window(words, min_amp)`` returns the reports of one window in the
order in which the RTL writes them, and ``parse_header(words)`` decodes the
window header.

Fixed-point formats
-------------------

We work in base 2 throughout, so the exponential is a shift and a small
table. A format U\ *i.f* is unsigned with *i* integer and *f* fraction bits,
S\ *i.f* is two's complement with the sign among the *i* integer bits.
Every right shift truncates towards minus infinity.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 18 14 68

   * - quantity
     - format
     - notes
   * - sample ``y_m``
     - U10.0
     - Window sample minus the rounded baseline, clipped at 0.
   * - exponent ``e``
     - S13.16
     - ``e_k(m) = c_k - a_k (m - mu_k)^2``. Kept per component in the
       exponent ring together with its first difference ``d`` (S9.16) and
       the constant second difference ``dd = -2 a_k`` (S4.16).
   * - density ``p``
     - U2.14
     - ``2^e``. Zero below ``e = -15``, saturated at ``e = 2``.
   * - sum ``S``
     - U4.14
     - Sum of the four densities of one sample.
   * - weight ``w``
     - U10.6
     - ``y_m p_k / S``, the sample's share for component ``k``.
   * - ``P``, ``Q``, ``R``
     - U32 each
     - Per component, ``P = sum w``, ``Q = sum w m``,
       ``R = sum w m (m - 1) / 2``, all with 6 fraction bits. ``P`` stays
       below 2^21, ``Q`` below 2^25 and ``R`` below 2^29.
   * - Newton correction
     - 9 bits
     - ``2 - x y0`` lies within 1 +- 2^-7 for every table entry, so it is
       held as its signed offset from 1.0 in units of 2^-15.
       ``model/fitter_tables.py`` checks this bound over all entries.
   * - mean ``mu``
     - U5.11
     - In samples from the start of the window.
   * - variance ``v``
     - U8.7
     - Clamped to 0.25 to 255.99.
   * - ``a``
     - U2.16
     - ``log2(e) / (2 v)``.
   * - tables
     - 128 entries each
     - Exponential ``2^f`` for the fraction ``f`` of ``e`` (7 index bits,
       taken at the midpoint of each step), and one reciprocal table
       indexed by the 7 bits below the leading one, which also holds
       ``log2`` of the same mantissa. The E-step and the variance each
       read their own copy of the reciprocal table, and the width its own
       copy of the exponential table, so that no select lies in front of
       them.

Reciprocals (of ``S``, ``P`` and ``v``) are a leading-one detector, a
normalizing shift, the seed from the reciprocal table and one Newton step,
``r = y0 (2 - x y0)``. Because ``x y0`` is always close to 1, only its low
bits are formed: 16 bits of ``S y0`` (which lies within 2^21 +- 2^14) and
19 bits of ``P y0`` (within 2^25 +- 2^18).

The tables ``lrx_fit_exp_rom`` and ``lrx_fit_recip_rom`` are generated from
the model's definitions by ``model/fitter_tables.py``. Run it after any
change to the tables, and run it with ``--check`` to see that the committed
files match.

Schedule of one iteration
-------------------------

An iteration takes exactly 160 core cycles. The E-step issues the pair
(sample ``m``, component ``k``) in cycle ``4 (31 - m) + k``, so samples run
from 31 down to 0 and the four components of a sample follow each other.
The cycle numbers below count from the first issue of the iteration.

.. list-table:: E-step, for the sample whose last component issues in cycle t
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - t - 3 to t
     - Exponent ring head ``e`` of each component into the exponential
       table and shifter, giving ``p``. The ring then adds ``d`` to ``e``
       and ``dd`` to ``d``. The adders run every cycle, and the issue flag
       picks their sums or the old entry as it moves on, so the flag's
       fanout stays off the front of the adds.
   * - t + 1
     - ``S`` completes with the fourth ``p`` and is registered, together
       with the position of its leading one.
   * - t + 2
     - ``S`` is shifted by the registered position and the seed ``y0`` is read
       from the E-step's own copy of the reciprocal table. The sample ``y``
       comes from the store.
   * - t + 3
     - ``A = y y0`` as two 10 by 5 products, and the low 16 bits of
       ``B = S y0``.
   * - t + 4
     - ``A`` is summed and ``2 - B`` is formed as its offset from 1.0.
   * - t + 5, t + 6
     - ``z = A (2 - B)`` on multiplier M2.
   * - t + 7 to t + 10
     - ``w_k = z p_k`` on multiplier M1, one component per cycle.
   * - t + 9 to t + 12
     - Accumulate into ``P``, ``Q``, ``R`` of component ``k``.

The accumulators form a second ring. Each cycle the head entry passes
through three 32-bit adders, ``P += w``, ``Q += P`` and ``R += Q`` with the
old values on the right, and goes back to the tail. Taken over samples 31
down to 0 this yields the first and second moments about sample 0 with
additions alone. The ring is cleared in cycles 8 to 11, so the first
weights of an iteration (cycles 12 to 15) are added to zero, and no operand
select sits in the add loop. Outside cycles 12 to 139 the adders run on
whatever the ring holds, which is never read. The last weight of component
``k`` is added in cycle 136 + k.

Each accumulator update is one 32-bit add in one cycle. A weight has 16
bits, ``P`` stays below 2^21 and ``Q`` below 2^25, so the addends of
``P``, ``Q`` and ``R`` never reach above bits 15, 20 and 24. The add is
therefore a prefix add over those low bits, and the upper half of the sum
is the old upper half or that half plus one, chosen by the carry. The
incremented upper half is formed one ring stage earlier, from the same
entry. For example, ``Q += P`` adds bits 20 to 0 of both and takes bits 31
to 21 from the old ``Q`` or from its copy plus one.

Every wide one-cycle add in the fitter (the accumulators, the exponent
ring, the moment sums of the M-step and the final adds of the multipliers)
is a ``lrx_fit_adder``, a Kogge-Stone prefix adder. A plain ``+`` is mapped
to a ripple chain of about 6 ns at the slow corner.

.. list-table:: M-step of component k, offsets from cycle 138 + k
   :header-rows: 1
   :widths: 12 88

   * - offset
     - work
   * - -1
     - The final moments leave the accumulator ring into four sums that
       move them to sample 16: ``Q - 16 P``, ``16 P - Q``, ``2 R - 32 Q``
       and ``Q + 256 P``. The leading one of ``P`` is found.
   * - 0
     - Sign and magnitude of ``Q - 16 P`` (the sign picks one of the two
       differences, so no negation is needed), the centred second moment
       ``2 R - 31 Q + 256 P`` (the sum of ``w (m - 16)^2``, which keeps the
       cancellation in ``v`` small) and ``P`` normalized by its leading
       one. A component with ``P`` below 64 is dropped here.
   * - 1
     - Normalize ``Q`` and ``R2`` by the shift of ``P``. Seed ``y0`` and
       ``log2 P`` from the reciprocal table.
   * - 2 to 5
     - ``t = P y0`` on M1, ``Qy = Q y0`` on M2.
   * - 6 to 9
     - ``mu = Qy (2 - t)`` on M1, ``Ry = R2 y0`` on M2.
   * - 10 to 13
     - ``mu^2`` on M1, ``m2 = Ry (2 - t)`` on M2. The part of
       ``(31 - mu)^2`` that does not depend on ``mu^2`` is formed at
       offsets 10 and 11.
   * - 12
     - ``v = m2 - mu^2``, clamped. ``mu`` and ``(31 - mu)^2`` into their
       files.
   * - 13
     - Leading one of ``v`` and the normalizing shift.
   * - 14
     - Seeds ``K y0`` and ``K y0^2`` and ``log2 v`` from the variance's
       copy of the reciprocal table. ``log2 P`` is read from its file.
   * - 15 to 18
     - ``q = K y0^2 v`` on M2.
   * - 15
     - Width from its copy of the exponential table, and
       ``log2 P - log2 v / 2 - log2(sqrt(2 pi))``.
   * - 17
     - ``a = 2 K y0 - q``, shifted back by the leading one of ``v``.
       ``(31 - mu)^2`` from its file.
   * - 18 to 21
     - ``a u^2`` on M1. Height from the exponential table. ``u = 31 - mu``
       from the mean file at offset 18.
   * - 19 to 22
     - ``a u`` on M2.
   * - 19
     - ``c``, the log of the height less the integer part of ``log2`` of
       the highest start maximum.
   * - 20
     - ``dd = -2 a`` and the low 15 bits of ``e0 = c - a u^2``.
   * - 21
     - ``d0 = 2 a u - a`` is formed from the product of M2, and the upper
       bits of ``e0`` are finished, as the three values are written into
       the ring head's successor, which moves to the head in cycle
       160 + k.

Multipliers M1 and M2 are shared by the two steps, since the last E-step
product is issued in cycle 137 and the first M-step product in cycle 140.
The last M-step product (``a u`` of component 3) is issued in cycle 160,
which is cycle 0 of the next iteration, and the E-step issues its first
product in cycle 8.
Each is a 16 by 16 unsigned multiplier in two stages: the partial products
are reduced by a carry-save tree of six levels into two rows, which are
registered and added by a prefix adder. The M-step windows and the E-step
never overlap, so the operand selects are one-hot and each operand is one
AND-OR of the selects' terms. That AND-OR is formed a cycle ahead, from
the selects' next values and the values that the stage registers would
load, and each operand is a register of its own, so the partial products
start from a register and the products keep their cycles. Each M-step product occupies its
multiplier for four cycles, one for each component, so M1 and M2 are each
used at offsets spaced four apart. The last component enters the ring head
in cycle 162 and is first used in cycle 163, so the next iteration starts
in cycle 160 and a fit of six iterations takes 960 cycles.

The normalization of ``v`` and its table read take a cycle each, because
together they do not fit in one cycle at the slow corner. So ``q`` is
issued at offset 15, a cycle too late for M1's free slot at offsets 14
to 17, and runs on M2 between ``m2`` and ``a u``. The cycle is made up
after ``q``. The value ``a`` goes to M1 at offset 18, in the cycle after
it is formed, and ``d0`` is formed from the product of ``a u`` in the
cycle in which it enters the ring, with no register between.
For the same reason the leading one of ``P`` is found at offset -1, so that
the shift of ``P`` and its table read fall in separate cycles.

Fetch and start components
--------------------------

The fetch looks at the lanes in turn. When a lane holds a read bank and the
fill half of the store is free, it reads the bank's windows from slot 0 up.
Each window is read from word 7 down to word 0, one word every fourth
cycle, and each word goes into the fill half. Every lane signal passes
through a register on the fitter side before the lane select, because the
lanes are up to 1 mm away. The read data of the lane being served passes one
more register after the select, so a read returns six cycles after its
request leaves. After the last word of the bank's last window has arrived,
``win_free`` of that lane is pulsed, and its ``win_bank_ready`` is ignored
for the next four cycles, one more than the lane needs to drop it.

The store has two halves of eight words, and each half has its own
header. The EM core reads one half while the fetch fills the other. A
filled half waits until its starting components are known and the EM core
can take it. At that start the halves swap, the header fields that the fit
needs (baseline, lane, shot sequence number and record word index) are
copied into the fit's header register, and the fetch of the next window
begins at once in the half just given up. The previous fit no longer reads
that half, because a take-over comes in cycle 157 of its last iteration and
its last sample is read in cycle 128. The next window is complete and its
starting components are known about 45 cycles after the start, so a bank
handover or a scan past idle lanes is hidden inside the 960 cycles of the
fit. Because the store holds two windows, the last window of a bank is
fetched at the start of the fit before its own, and the bank is freed
then.

The EM core reads the starting positions straight from the search for up
to five cycles after a start. The next window's first maximum cannot
replace one of them in that time. Its first request is made two cycles
after the start, and even a lane that answered at once could not bring the
first two samples into the search before the seventh cycle.

Because the words arrive at least four cycles apart, each word is unpacked
into the start search at one sample a cycle, sample 31 first. A sample is a
local maximum when it is above the sample below it and not below the
sample above it, with the samples outside the window taken as lower than
any code. The four largest maxima are kept in the order found. When a
further one is larger than the smallest kept, the smallest (the one found
first on a tie) leaves, the later ones move down one place and the new one
is put last. Two neighbouring samples are never both maxima, so candidates
are at least two cycles apart and the smallest entry can be registered.
The search works on the raw codes. At the end a maximum is kept when its
height above the baseline is at least the larger of 2 and one eighth of the
highest one. With the baseline ``b`` and the highest code ``h``, the level
to reach is the larger of ``b + 2`` and ``(7 b + h) / 8`` rounded down,
where ``b + 2`` and ``7 b`` are registered ahead because the baseline is
complete long before the last sample. The global maximum is always a local
maximum, so the search needs no peak position from the lane.

The kept maxima become components 3, 2, 1 and 0 in the order found, so the
components run in ascending position, and the unused ones at the low end
stay disabled. For example, maxima found at samples 12, 6 and 2 become
components 3, 2 and 1. Reports number the fitted components among
themselves, so the gap at component 0 does not show.

A kept maximum at sample ``s`` starts a component with ``a = 1/4`` (a
standard deviation of 1.7 samples) and ``c = 0``. Its ring entries are then
plain shifts, ``e = -(31 - s)^2 / 4``, ``d = (2 (31 - s) - 1) / 4`` and
``dd = -1/2``. A window with no kept maximum is dropped without a fit. It
gives no report but does pulse ``stat_fit``.

Fits run back to back. At cycle 157 of the last iteration a waiting window
takes over. Its starting components enter the exponent ring where the
M-step results would have gone, so the next fit begins 160 cycles after
the last iteration began and a busy fitter takes exactly 960 cycles a
window. A component whose weights add up to less than 1 (``P`` below 64)
is dropped for the rest of the fit.

Reports
-------

When a fit ends, the mean, height, width and enable of each component move
into the report buffer, and the next window is fitted while they are
written. The report position of every component (the window's start word
plus the rounded mean) is summed as the results move into the buffer, so
only a select lies between the component counter and the report register.
The height is ``2^(log2 P - log2 v / 2 - log2 sqrt(2 pi))``, taken from
the exponential table in cycles in which the E-step does not use it, and
the width ``2^(log2 v / 2)``, taken from a copy of that table. A component
is written when it is enabled and its height is at least ``cfg_min_amp``,
which is sampled when the results move into the buffer. The format is
given in the huntite-lrx interface, Echo report. ``LANE`` and ``SHOT_SEQ``
come from the header of the fitted window.

When the report FIFO holds ``rpt_wr_ready`` low, reports wait in the output
register and the buffer. A window may take over from a running fit only if
the buffer is empty at that moment, and a fitter that has stopped starts
again only once its last results have moved into the buffer. So a full
FIFO stops the fitter between windows and no report is lost. Because a
take-over needs an empty buffer, the finishing fit's header moves into the
buffer at the take-over.

Status
------

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 22 78

   * - output
     - meaning
   * - ``stat_fit``
     - One-cycle pulse for every window taken from the store, fitted or
       dropped.
   * - ``perf_iter_max``
     - Longest EM iteration since reset in core cycles, counted from the
       first issue of an iteration to the first issue of the next, or to
       the end of the fit for the last one. The schedule makes it 160.
   * - ``perf_fit_max``
     - Longest time since reset from the start of a fit to the acceptance
       of its last report, in core cycles, saturating at 4095. A fit whose
       components are all filtered ends when its results move into the
       report buffer.

Sub-units
---------

.. list-table:: Modules
   :header-rows: 1
   :widths: 26 74

   * - module
     - contents
   * - ``lrx_fitter``
     - Lane registers, fetch, double-buffered sample store, report buffer
       and status.
   * - ``lrx_fit_init``
     - Local-maximum search and pruning.
   * - ``lrx_fit_em``
     - Schedule, exponent and accumulator rings, E-step and M-step.
   * - ``lrx_fit_mult``
     - Unsigned 16 by 16 multiplier in two stages (M1 and M2).
   * - ``lrx_fit_adder``
     - Kogge-Stone prefix adder for the one-cycle sums.
   * - ``lrx_fit_exp_rom``, ``lrx_fit_recip_rom``
     - The two tables, generated by ``model/fitter_tables.py``.

Size and timing
---------------

These figures come from a synthesis of ``lrx_fitter`` alone (Yosys
``synth -flatten``, ``abc -D 7000`` on the slow-corner library), followed
by OpenROAD ``repair_design`` with no wires, a 7.1428 ns clock and 0.2143 ns
of setup uncertainty, timed at the slow corner (1.08 V, 125 C). They are
estimates. Placement, scan flip-flops, the clock tree and OCV were not
included, and the placed timing comes from the top's own flow.

.. list-table:: Synthesis estimate
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first version
     - this version
     - note
   * - cells
     - 19,269
     - 17,726
     - estimate was 9,000
   * - flip-flops
     - 3,827
     - 3,595
     -
   * - cell area (um2)
     - 343,408
     - 326,781
     - before repair
   * - worst setup slack (ns)
     - -0.10
     - +1.56
     - aim +1.5

The project's own synthesis script (``flow/lib/synth.tcl``) gave 17,603
cells and +1.56 ns on the same terms. The lane input registers, the
register after the lane select and the report positions, which were added
later for the placed timing, bring it to 18,197 cells and 3,867 flip-flops.
Most of the gain in slack came from the carry-save multipliers, the prefix
adders, the registered operand selects and the split accumulator adds. The
worst paths are the 29-bit moment sums at the entry of the M-step, whose
slack moves by about 0.2 ns from one synthesis to the next, because ABC
restructures the prefix trees differently each time. The size is mostly the
two 16 by 16 multipliers (about 1,600 cells each), the 32-bit accumulator
ring, the delay lines between the steps of the M-step and the two halves of
the store, which hold 320 flip-flops each.

Accuracy
--------

The model was run on synthetic windows: Gaussian echoes of 100 to 600 codes
with a standard deviation of 0.9 to 2 samples on a baseline of 100 codes,
white noise of 2 codes rms, 200 windows a row. The script that made this
table is not in the repository, so where its echoes lay in the window is
not known. A true echo counts as missed when no report lies within one
sample of it.

.. list-table:: Fit against the true echoes
   :header-rows: 1
   :widths: 36 10 10 12 12 12 12

   * - windows
     - echoes
     - missed
     - position rms
     - position max
     - width rms
     - amplitude rms
   * - one echo
     - 200
     - 0
     - 0.025
     - 0.096
     - 0.055
     - 3.5 %
   * - two echoes 6 to 10 samples apart
     - 400
     - 0
     - 0.027
     - 0.127
     - 0.047
     - 2.2 %
   * - three echoes 6 to 9 apart
     - 600
     - 2
     - 0.048
     - 0.660
     - 0.052
     - 2.1 %
   * - four echoes 6 to 7 apart
     - 800
     - 0
     - 0.013
     - 0.064
     - 0.037
     - 1.5 %
   * - two echoes 3 to 5 apart
     - 400
     - 141
     - 0.343
     - 0.979
     - 0.235
     - 6.3 %

Positions and widths are in samples. In these 200 windows a row separated
echoes land within about 0.1 sample, but that is not a bound for every
report. Echoes closer than about two widths often show a single local
maximum, so they start as one component and are reported as one echo.

Over more windows the weaker echo of an unequal pair lands further off, and
an echo near the window's end fits less closely, because the window cuts
off its tail. We drew 2,000 pairs 6 to 10 samples apart, with heights and
widths drawn uniformly from the ranges above on the same baseline and
noise (numpy's ``default_rng``, seed 1), placed each pair at three places
in the window and fitted it with the model's ``fit_window``. The lane
model, capturing such pairs with ``cfg_pre_words`` 0 and the code 0xFFFF,
puts most of them at samples 15 to 28.

.. list-table:: Pairs 6 to 10 samples apart, position error in samples
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - place of the pair
     - echoes
     - missed
     - rms
     - 99 %
     - max
   * - centred on sample 15.5
     - 4,000
     - 0
     - 0.038
     - 0.136
     - 0.637
   * - within samples 15 to 28
     - 4,000
     - 0
     - 0.039
     - 0.143
     - 0.798
   * - later echo at samples 28 to 31, that echo
     - 2,000
     - 28
     - 0.385
     - 0.938
     - 0.983
   * - later echo at samples 28 to 31, the earlier echo
     - 2,000
     - 1
     - 0.076
     - 0.320
     - 0.752

The rms, the 99th percentile and the maximum are taken over the echoes
found. Every echo off by more than 0.3 sample in the first two rows is the
weaker of its pair, 1.9 to 5.5 times lower and 6 to 7 samples from the
stronger. An echo at samples 28 to 31 is pulled towards the window's
centre, by 0.29 sample on average.
