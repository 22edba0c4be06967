Echo report
-----------

Every fitted Gaussian component whose amplitude is at least ``MIN_AMP``
leaves as one 64-bit report on ``rpt_data``. The reports of a window appear
together, in ascending component index, and the last one of the window has
``LAST`` set. Windows are fitted in the order in which they are fetched, so
the reports of one lane keep the order of that lane's windows. A window can
give no report at all, when every component is below ``MIN_AMP`` or when
no sample of the window rises far enough above the baseline to start a
component.

.. list-table:: Report fields
   :header-rows: 1
   :widths: 10 14 16 60

   * - bits
     - field
     - format
     - meaning
   * - 63:62
     - ``LANE``
     - unsigned
     - Lane that captured the window, from the lane field of its header.
   * - 61:54
     - ``SHOT_SEQ``
     - unsigned
     - Shot sequence number, from the window header.
   * - 53:31
     - ``POSITION``
     - signed 17.6
     - Echo centre in samples from the first sample of the record, that is
       ``4 * start_word`` plus the fitted mean within the window, rounded
       to units of 1/64 sample.
   * - 30:19
     - ``AMPLITUDE``
     - unsigned 10.2
     - Peak height of the component above the baseline in ADC codes,
       truncated to 1/4 code (1/8 code low on average) and saturated at
       1023.75.
   * - 18:11
     - ``WIDTH``
     - unsigned 4.4
     - Standard deviation of the component in samples, truncated to 1/16
       sample (1/32 sample low on average) and saturated at 15.9375.
   * - 10:9
     - ``INDEX``
     - unsigned
     - Component index within the window, 0 to 3. Components are numbered
       in ascending order of their starting position.
   * - 8:6
     - ``COUNT``
     - unsigned
     - Number of components still enabled when the fit ends, 1 to 4,
       before the amplitude filter. A component dropped during the fit
       (its weights add up to less than 1, see EM fitter, Fetch and start
       components) is not counted.
   * - 5
     - ``LAST``
     - flag
     - This is the last report written for the window.
   * - 4:0
     - reserved
     -
     - Always 0.

For example, a single echo fitted at sample 13.25 of a window whose header
gives start word 100 is reported with ``POSITION`` = (400 + 13.25) * 64 =
26,448, ``INDEX`` 0, ``COUNT`` 1 and ``LAST`` set. ``MIN_AMP`` is compared
with ``AMPLITUDE`` in the same unsigned 10.2 format, so its reset value of
0x020 drops components lower than 8 ADC codes.
