Power of release 1.5
====================

Release 1.4's power at the operating point
------------------------------------------

This breakdown starts from release 1.4's databases (lane-24 and top-27) and
sign-off's power runs on them: the bench's ``lane_clock`` run, with all four
lanes streaming at full rate, counted from 60 to 1,690 us in the functional
mode at the typical corner. The block draws 187.44 mW there. Each lane draws
34.38 mW and is counted four times, so the lanes take 137.51 mW and the
top's own cells 49.93 mW. The tables come from
``scripts/power_breakdown.py`` on the release build's sign-off folders
(``build/signoff/lrx_top`` and ``build/signoff/lrx_lane``). Every power
figure is a cell's line in the power run's ``power/instances.tsv``, and
every activity figure is a pin's toggle rate in ``activity/activity.tcl``,
which sign-off's activity run wrote for the same window and the power run
read. The script checks its sums by kind against each ``report.json`` and
exits 1 on a missing file, a line that it cannot parse or a cell that the
netlist and the power table do not share.

.. table:: Power by level, whole block (mW)

   =========================  ======  ======  ==========  =======  ======
   level                      copies  cells   power each  power    share
   =========================  ======  ======  ==========  =======  ======
   lanes (lrx_lane)                4   19177      34.378  137.511   73.4%
   top's own cells (lrx_top)       1   32560      49.931   49.931   26.6%
   total                              109268              187.442  100.0%
   =========================  ======  ======  ==========  =======  ======

.. table:: Power by unit, whole block, 4 lanes and the top (mW)

   ==============================================  ======  =========  =======  ======
   unit                                            cells   registers  power    share
   ==============================================  ======  =========  =======  ======
   lane: clock tree, not attributed                  5404          0   37.906   20.2%
   lane: threshold, rest                             1916       1908   12.249    6.5%
   lane: threshold, sample line                      1540       1536    8.007    4.3%
   lane: threshold, deviation line                   1796       1792    9.019    4.8%
   lane: correlator, rest                            3188       3168   19.414   10.4%
   lane: correlator, word history                    1300       1296    7.040    3.8%
   fitter                                            3839       3839   23.690   12.6%
   clock tree, not attributed                        1036          0   14.106    7.5%
   lane: logic and repair buffers, not attributed  187396          0   13.917    7.4%
   lane: capture, rest                               1280       1264    5.917    3.2%
   lane: capture, history                            1148       1144    6.257    3.3%
   lane: elastic buffer                              6060       5928    9.818    5.2%
   APB registers                                     1033       1017    4.818    2.6%
   logic and repair buffers, not attributed        160529          0    4.477    2.4%
   lane: marker alignment                            1048       1040    3.766    2.0%
   lane: readout                                      676        672    2.544    1.4%
   report FIFO                                        233        231    1.147    0.6%
   deskew control                                     167        167    0.927    0.5%
   lane: window SRAMs                                   8          0    0.876    0.5%
   lane: spare cells                                  864         96    0.714    0.4%
   spare cells                                        351         39    0.290    0.2%
   templates                                           51         50    0.264    0.1%
   lane ports                                          32         32    0.189    0.1%
   lane: reset synchronizers                           12         12    0.068    0.0%
   reset synchronizers                                  5          5    0.022    0.0%
   total                                           380912      25236  187.442  100.0%
   ==============================================  ======  =========  =======  ======

A unit holds the cells that carry its instance path in the flat netlists:
registers, clock gates, SRAMs and a few named gates. Logic gates, repair,
hold and port buffers, tie cells and the clock trees' buffers carry no
module name, so they stay unattributed in rows of their own. The cell counts
include the fill cells.

.. table:: Power by clock domain and kind, whole block (mW)

   ============================  ======  =====  =============  =========  ======  =====  =======  =====
   domain                        cells   flops  clock network  registers  logic   SRAMs  total    share
   ============================  ======  =====  =============  =========  ======  =====  =======  =====
   core_clk                       94072  19356         47.095    107.699  17.284  0.879  172.958  92.3%
   rx_clk                         11924   5576          5.238      7.217   1.110  0.000   13.564   7.2%
   pclk                            1380    304          0.276      0.644   0.000  0.000    0.920   0.5%
   none (fill cells, ties)       272849      0          0.000      0.000   0.000  0.000    0.000   0.0%
   core_clk and rx_clk              640      0          0.000      0.000   0.000  0.000    0.000   0.0%
   core_clk and pclk and rx_clk      11      0          0.000      0.000   0.000  0.000    0.000   0.0%
   core_clk and pclk                 36      0          0.000      0.000   0.000  0.000    0.000   0.0%
   ============================  ======  =====  =============  =========  ======  =====  =======  =====

A register's, SRAM's or clock-tree cell's domain is the clock port that we
reach by tracing its clock pin back through buffers, inverters and clock
gates in the final netlist. A logic gate takes the domains of the registers,
SRAMs, clock gates and lane inputs that it feeds through logic (a lane
input, in turn, takes those of the lane's registers that it feeds). Logic
that feeds no register (7 uW) takes the domains of the registers that feed
it. The rows with two or three domains hold buffers that serve both sides,
mostly on the scan enable, test mode, scan chains and resets, and tie cells,
and together they draw under 1 uW on this run.

.. table:: Power by kind, whole block (mW)

   =============  ======  ========  =========  =======  =======  ===============
   kind           cells   internal  switching  leakage  total    toggles a cycle
   =============  ======  ========  =========  =======  =======  ===============
   clock network    6644    23.409     29.196    0.004   52.609            1.143
   registers       25236   111.846      3.696    0.017  115.560            0.077
   logic          349021     6.283     12.101    0.011   18.395            0.105
   SRAMs              11     0.877      0.000    0.002    0.879
   total          380912   142.415     44.993    0.034  187.442
   =============  ======  ========  =========  =======  =======  ===============

.. table:: Register groups of the lane, all 4 lanes (mW)

   =========================  ==============================================================================  =====  =========  ===============  ===========  ================  ======  =======  =========
   group                      cells matched                                                                   flops  registers  own clock gates  named logic  clock tree share  total   clocked  Q changes
   =========================  ==============================================================================  =====  =========  ===============  ===========  ================  ======  =======  =========
   threshold, sample line     ``u_threshold.word_sum_line*``, ``u_threshold.u_sample_line*``                   1536      7.979            0.027        0.000             3.175  11.182    71.4%      6.33%
   threshold, deviation line  ``u_threshold.deviation_line[*``, ``u_threshold.u_deviation_line*``              1792      8.992            0.028        0.000             3.330  12.349    71.4%      5.52%
   correlator, word history   ``u_correlator.history_*`` but ``history_valid``, ``u_correlator.u_*history*``   1296      7.009            0.030        0.000             3.642  10.682    77.2%      4.10%
   capture, history           ``u_capture.history*``, ``u_capture.u_*history*``                                1144      6.226            0.030        0.000             2.306   8.563    76.0%      5.81%
   threshold, both lines                                                                                       3328     16.971            0.055        0.000             6.505  23.531
   =========================  ==============================================================================  =====  =========  ===============  ===========  ================  ======  =======  =========

In the groups and the activity tables below, clocked is the fraction of core
cycles on which a register's clock pin toggles, and Q changes the fraction
of core cycles on which its output changes. The clock tree share is an
estimate: each clock-tree buffer's power is shared equally among the clock
pins below it, and a register takes its shares of every buffer above it.
Logic and repair buffers that the netlist does not name are in no group.

.. table:: Register activity by unit, lrx_lane (mW)

   =========================  =====  =========  ================  =======  =========
   unit                       flops  registers  clock tree share  clocked  Q changes
   =========================  =====  =========  ================  =======  =========
   correlator, rest             792      4.843             2.048    88.9%      7.05%
   threshold, rest              477      3.049             1.328    97.1%      5.75%
   elastic buffer              1482      2.373             1.553    13.1%      0.96%
   threshold, deviation line    448      2.248             0.839    71.4%      5.52%
   threshold, sample line       384      1.995             0.801    71.4%      6.33%
   correlator, word history     324      1.752             0.918    77.2%      4.10%
   capture, history             286      1.557             0.584    76.0%      5.81%
   capture, rest                316      1.471             0.664    72.5%      3.07%
   marker alignment             260      0.937             0.443    59.0%      1.81%
   readout                      168      0.634             0.332    71.5%      0.03%
   spare cells                   24      0.179             0.083   100.0%      0.00%
   reset synchronizers            3      0.017             0.021    92.9%      0.00%
   =========================  =====  =========  ================  =======  =========

.. table:: Largest register groups, lrx_lane (mW)

   ===============================================  =====  =========  ================  =======  =========
   register group                                   flops  registers  clock tree share  clocked  Q changes
   ===============================================  =====  =========  ================  =======  =========
   ``u_threshold.deviation_line[][]$_DFF_P_``         448      2.248             0.839    71.4%      5.52%
   ``u_threshold.word_sum_line[][]$_DFF_P_``          384      1.995             0.801    71.4%      6.33%
   ``u_capture.history[][]$_DFF_P_``                  280      1.520             0.568    75.4%      5.92%
   ``u_correlator.partial_group[][]$_DFF_P_``         192      1.353             0.670   100.0%     11.46%
   ``u_elastic.g_entry[].entry_word[]$_DFF_P_``      1312      1.307             0.547     2.8%      0.23%
   ``u_correlator.history_data[][]$_DFF_P_``          160      0.975             0.511    77.2%      5.92%
   ``u_correlator.level_corr[][]$_DFF_P_``             64      0.539             0.163   100.0%     19.46%
   ``u_correlator.total_chips[][]$_DFF_P_``            56      0.441             0.158   100.0%     14.10%
   ``u_threshold.summed_word[][]$_DFF_P_``             57      0.381             0.152   100.0%      6.55%
   ``u_threshold.settled_word[][]$_DFF_P_``            57      0.378             0.160   100.0%      6.57%
   ``u_threshold.deviation_word[]$_DFF_P_``            57      0.375             0.150   100.0%      6.57%
   ``u_threshold.word_deviation_word[]$_DFF_P_``       57      0.371             0.150   100.0%      6.57%
   ``u_threshold.deviation_magnitude[][]$_DFF_P_``     48      0.324             0.131   100.0%      7.32%
   ``u_capture.write_data[]$_DFF_P_``                  48      0.313             0.131   100.0%      6.56%
   ``u_marker_align.word_data[]$_SDFF_PN0_``           40      0.286             0.122   100.0%      7.38%
   ===============================================  =====  =========  ================  =======  =========

.. table:: Largest register groups, lrx_top (mW)

   =====================================================================  =====  =========  ================  =======  =========
   register group                                                         flops  registers  clock tree share  clocked  Q changes
   =====================================================================  =====  =========  ================  =======  =========
   ``u_fitter.store[][]$_DFFE_PP_``                                         640      3.093             1.591   100.0%      0.01%
   ``u_apb_regs.g_lane_counters[].g_kind[].u_counter.count[]$_DFF_PN0_``    320      1.854             0.853   100.0%      0.00%
   ``u_fitter.data_reg[][]$_DFF_P_``                                        192      0.975             0.489   100.0%      0.03%
   ``u_fitter.u_em.ring_e[][]$_DFF_P_``                                     116      0.958             0.291   100.0%     17.10%
   ``u_fitter.u_em.ring_d[][]$_DFF_P_``                                      99      0.818             0.238   100.0%     17.83%
   ``u_fitter.u_em.acc_q[][]$_DFF_P_``                                       87      0.658             0.225   100.0%     10.88%
   ``u_fitter.u_em.acc_r[][]$_DFF_P_``                                       84      0.637             0.218   100.0%     12.37%
   ``u_fitter.u_em.ring_dd[][]$_DFF_P_``                                     77      0.597             0.186   100.0%     12.62%
   ``u_fitter.u_em.density_delay[][]$_DFF_P_``                               80      0.530             0.193   100.0%      5.09%
   ``u_fitter.u_em.acc_p[][]$_DFF_P_``                                       66      0.529             0.164   100.0%     12.29%
   ``u_fitter.u_em.height_delay[][]$_DFF_P_``                                72      0.482             0.175   100.0%      9.35%
   ``u_fitter.report_position[][]$_DFFE_PP_``                                92      0.465             0.262   100.0%      0.02%
   ``u_apb_regs.g_top_counters[].u_counter.count[]$_DFF_PN0_``               80      0.461             0.209   100.0%      0.00%
   ``u_fitter.u_em.a_delay[][]$_DFF_P_``                                     64      0.434             0.161   100.0%      8.67%
   ``u_fitter.u_em.r_delay[][]$_DFF_P_``                                     48      0.402             0.116   100.0%     17.01%
   =====================================================================  =====  =========  ================  =======  =========

What the tables say
~~~~~~~~~~~~~~~~~~~

Registers and the clock network take 168.2 mW of the 187.44, and logic takes
only 18.4 mW, because nearly every register is clocked on most core cycles
while its output changes on a few percent of them. The core clock takes
172.96 mW (92.3%), the four rx_clk domains 13.56 mW and pclk 0.92 mW. The
lanes' own clock trees (37.91 mW for four) are the largest single row, and
the threshold (29.28 mW) and correlator (26.45 mW) are the largest lane
units, ahead of the top's fitter (23.69 mW).

The threshold's two delay lines cost about 23.5 mW for the block, 12.6% of
it and 5.88 mW in each lane: 16.97 mW in the 3,328 flip-flops themselves,
6.51 mW as their share of the clock tree and 0.06 mW in their two clock
gates, from the groups table of the lane-24 and top-27 runs. Every real word
shifts through all 32 stages, so each stage's clock pin toggles on 71.4% of
core cycles, once for every sample word, while its output changes on 5.5% to
6.3% of them. The cost is almost all clock-pin energy of registers that hold
or repeat their data, which is what a line written at a pointer avoids. The
estimate leaves out the unnamed hold buffers on the lines, if any, and the
logic that reads the last stage.

The next largest groups, again as registers plus their share of the tree for
the whole block, are the correlator's word history (10.68 mW, 324 flip-flops
a lane in ``u_correlator.history_*``), the capture history (8.56 mW, 280
flip-flops and 6 padding flags a lane), the correlator's partial sums
(``u_correlator.partial_group``, 8.09 mW), and the elastic buffer's entries
(7.42 mW), which are gated per entry and clocked on 2.8% of core cycles but
number 1,312 a lane. At the top the fitter's sample store (640 flip-flops,
4.68 mW) and the APB block's lane event counters (320 flip-flops, 2.71 mW)
lead, both clocked on every cycle and changing on under 0.1% of them. The
rest of the correlator and threshold are word pipelines and adder trees that
change with the data on 6% to 19% of cycles.

The workload figure from a committed target
-------------------------------------------

Release 1.4's block figure on the ``workload`` run (117.77 mW) came from a
copy of each level's configuration under ``build/``. ``make power-workload``
now makes it from ``signoff/lrx_lane.workload.toml`` and
``signoff/lrx_top.workload.toml``. These include the locked limits and
repeat, from the main configurations, only what the power check reads,
because an including file cannot change the ``[power]`` table of the file
that it includes. The target runs the power check on the lane into
``build/power_workload/lrx_lane``, then on the top into
``build/power_workload/lrx_top``, with the lane's figure added as ``[power]
macro_mw`` in a one-line configuration under ``build/``. Sign-off does not
take a hardened block's figure from a partial run's report (given one
through ``[[macro]] report``, the top's run counted the lane at its Liberty
power alone), and a ``[vars]`` entry set with ``-D`` is not read as a number
in ``macro_mw``, so the figure comes in that way.

Run by hand in a copy of the repository whose ``build/flow`` held release
1.4's databases, the target's command lines gave::

    PASS  power        4 of 4 items passed, 99 s
    figures: power_mw=16.98
    PASS  power        8 of 8 items passed, 94 s
            note: the power of lrx_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=117.77
    power-workload: block 117.77 mW, each lane 16.98 mW, top alone 49.85 mW

This is release 1.4's figure. The top's power is 117.7691 mW against
117.7690 mW in the release record, because the copy gave each lane 16.9800
mW and the target passes the lane's unrounded 16.98003 mW. The same command
lines in a copy of release 1.2 (``216ae9d``) on its own databases (lane-19
and top-21) gave 156.76 mW, the figure of ``runs/power_1_2.rst``.

Release 1.2 on ``lane_clock``
-----------------------------

Release 1.2's configurations have no ``[power]`` table, so a file that
includes each of them can add one with the ``lane_clock`` run and the window
above. With such files under ``build/``, the target's command lines on
release 1.2's checkout, its own generated ``lane_clock`` cases and its
databases (lane-19 and top-21) gave a lane 41.71 mW and the block 222.99 mW
(the top's own cells 56.15 mW), in about five minutes::

    PASS  power        4 of 4 items passed, 167 s
            note: activity is counted from 60000 to 1.69e+06 ns of the run's 1.79882e+06
    figures: power_mw=41.708
    PASS  power        8 of 8 items passed, 127 s
    figures: power_mw=222.99

The releases on both runs, at the typical corner:

===========  ==============  ==============  ====================
release      ``workload``    ``lane_clock``  runs
===========  ==============  ==============  ====================
1.2          156.76 mW       222.99 mW       lane-19, top-21
1.3          122.79 mW       194.03 mW       lane-23, top-25
1.4          117.77 mW       187.44 mW       lane-24, top-27
===========  ==============  ==============  ====================

The IR drop of release 1.2 on ``lane_clock`` was not run. The clock tree
shares are an estimate, and the group costs leave out unnamed logic. The
breakdown script was seen to fail, with exit 1, on a missing
``activity.tcl``, an activity line, a power line, a netlist line and a
``clocks.log`` line that do not parse, a register with no activity on its
clock pin, a missing lane folder and a lane run that the top did not count,
and to show a renamed line as absent.

Delay lines that stay in place
------------------------------

A delay line need not move. The threshold's two lines and the capture
history now keep each word in one entry, written at a pointer through that
entry's own clock gate, and read where the shift line put out its word
(``lrx_delay_line`` in the threshold, ``lrx_capture_history`` in the
capture). A real word clocks one entry of each threshold line instead of
32, and a valid word one of the capture's seven entries instead of seven.

The first build read the threshold's oldest entry straight from a 32-to-1
multiplexer at the pointer (lane-25t1). That put the multiplexer into the
deviation sum's one-cycle loop, behind a chain of pointer fanout buffers,
and global routing read -0.745 ns there::

    Startpoint: u_threshold.u_deviation_line.pointer[1]$_DFFE_PN0P_
    Endpoint: u_threshold.deviation_sum[17]$_DFF_PN0_
                                     -0.74   slack (VIOLATED)

The line now reads the entry after the pointer on each write into a
register of its own, which then holds the entry at the pointer, the next to
leave. The loop starts at that register again, as it started at the shift
line's last stage. The capture history decodes its read select a cycle
ahead, from the pointer after that cycle's write and the lag, so its read
stays an AND-OR of seven entries as before. Seven entries cost 559 cells
where eight would cost 620, and the wrap modulo 7 sits in that decode,
off the write path.

Each module is proved equal to a model of the release's shift line, and
each unit, with that model in place of the new module, equal to release
1.4's unit (``make proofs``, verification document). The bench, coverage
and mutants pass at the lane, and every mutant drawn in the new code under
three draws was caught or proved equivalent.

The correlator's word history stays as it is. Its adder trees read all 160
data bits of its four words on every cycle, so a pointer buffer there needs
a 4-to-1 rotation in front of each tree input, whose outputs toggle as the
shifted registers do, and the unrotated pointer fans out to 164 loads in
front of the trees. Synthesized alone, the full buffer adds 449 cells and
about 1 ns ahead of the trees for an estimated 0.9 mW a lane; the 41 side
bits alone (a 4-word delay of pad, index and flags, read only at the
oldest word) would save about 0.55 mW a lane for 139 cells. Neither was
needed for the goal, and both are estimates from the register count, not
runs.

The flow on the new lane
------------------------

Three faults of the flow showed on the new netlist, each fixed at its cause.

The placer spreads the Gray groups' regions in a pass of its own. On
lane-25t2 that pass diverged on the 12 read-pointer flops and took the whole
lane back to an earlier iteration::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  231 overflow: 0.246 HPWL: 431491577

The main region was then at 68% overflow, legalization moved cells by up to
600 um (mux gates of the elastic buffer's read ended at the lane's edges),
and the tree stage read -3.66 ns. Global placement now runs with the regions
taken away, and they are made again before legalization, which puts each
group into its box. Lane-25 placed at +0.004 ns.

The lane's clock script moves registers that the builder left on branch
buffers to the nearest leaf of their own tree. The builder's tree for gates
and SRAMs, which the script takes out afterwards, had 91 sinks once the
pointer buffers' gates were there, and its leaves took 15 registers, 1.2 ns
ahead of the register tree (lane-25t3, -0.32 ns at global route on
``u_threshold.word_deviation``). Those leaves now take none. On lane-25 the
builder also hung 16 leaves on one root buffer of marker alignment's record
gate, which sign-off's fanout check failed at every corner; clock nets over
eight loads are now split into groups of eight.

The ECO buffered weak drivers only on failing paths, so the elastic
buffer's read, whose ``sg13g2_a221oi_1`` mux gates each drove 40 fF, ended
at +0.134 ns (lane-25t4), under the +0.2 ns that the lane keeps. Paths below
the repair's setup margin of 0.15 ns now count, and lane-25 ended at
+0.257 ns. On lane-26 the ECO's setup repair stopped on the read pointer's
net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_elastic.read_pointer\[0\]$_DFFE_PN0P_/Q' and net 'u_elastic.read_pointer\[0\]' at grid (392400, 615600): found route to 1 pins, expected 2

Neither sizing alone nor routing the changed nets first got past it, so the
repair now runs again with the nets that it changes estimated from
placement and every other net read back from the extraction.

Result
------

Lane-25 and top-29 were the first build with the pointer buffers; lane-26
and top-30 are the release build, the same RTL with the three flow fixes
above, built and signed off in a clean clone (``release_1_5.rst``). Both
meet the goal. The threshold's lines and the capture history were changed
together and measured in one run, so their figures below come from the
breakdown's groups and not from runs of their own. All figures are sign-off's
power run on ``lane_clock`` at the typical corner, from
``scripts/power_breakdown.py`` on each run's sign-off folders.

=====================================  ===================  ===================  ===================
figure                                 lane-24, top-27      lane-25, top-29      lane-26, top-30
=====================================  ===================  ===================  ===================
block (mW)                             187.44               169.80               169.83
lane (mW)                              34.38                29.97                29.96
lane clock network (mW)                9.63                 8.15                 8.15
lane registers (mW)                    21.05                16.90                16.90
lane logic (mW)                        3.48                 4.70                 4.69
top's own cells (mW)                   49.93                49.94                50.01
threshold's two lines, block (mW)      23.53                7.23                 7.25
capture history, block (mW)            8.56                 3.50                 3.51
lane clock gates                       51                   121                  121
lane hold buffers                      587 (9,585 um2)      827 (13,503 um2)     796 (12,997 um2)
top hold buffers                       229                  253                  277
lane IR drop                           0.094%               not read             0.072%
top IR drop                            0.152%               not read             0.180%
=====================================  ===================  ===================  ===================

The threshold's lines now draw 0.9 mW each in a lane, their entries
clocked on 6.4% to 6.7% of core cycles, once for every 32 words, plus 0.33
mW for the block in their 66 clock gates, whose latches see every core
cycle. The capture history's entries are clocked on 15.6% of cycles. The
lane's logic rose by 1.2 mW, in the read multiplexers, the gate enables and
the hold buffers on the entries' data. Of the lane's 796 hold buffers, 177
drive the threshold's entries (44 on the shift lines before) and 177 the
elastic buffer's entries (69 before), whose placement moved with the new
netlist.

The block on ``workload`` (``make power-workload``): 119.38 mW for lane-25
and top-29, 119.46 mW for lane-26 and top-30 (release 1.4: 117.77 mW).
With the lanes nearly idle, the gates' latches, clocked on every cycle,
outweigh the entries that no longer move.

What remains
~~~~~~~~~~~~

The largest causes are now the lanes' registers that change with the data
(46.1 mW for the block), the lanes' clock trees (32.6 mW), the lanes' and
the top's registers clocked on every cycle whose outputs change on under
1% of edges (21.5 and 16.9 mW), and the correlator's word history
(9.9 mW), which stays for the reason above.

The tree stage's prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each top's tree stage predicts the core clock's spread across the hierarchy
from the routed lane view; the own ``clock_tree`` check reads it flat on the
routed levels.

=======  ==========  ============  =========  ==========  ============
run      lane view   delay stages  predicted  flat        difference
=======  ==========  ============  =========  ==========  ============
top-27   lane-24     1             0.454 ns   0.587 ns    0.133 ns
top-28   lane-24     1             0.553 ns   0.898 ns    0.345 ns
top-29   lane-25     1             0.491 ns   0.660 ns    0.169 ns
top-30   lane-26     2             0.496 ns   0.641 ns    0.145 ns
=======  ==========  ============  =========  ==========  ============

Top-29 moved more than the 0.15 ns that the margin kept, so the margin is
derived again in the floorplan and clocking document (0.63 ns). Top-28 is the gated top
of release 1.4.
