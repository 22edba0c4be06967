Power of release 1.4
====================

Release 1.3 measured the block's power on the bench's ``workload`` run, in
which each lane receives a word in 2.6% of its rx cycles. The lanes of the
receiver run at full rate and never stall, and the bench's ``lane_clock``
run streams all four lanes at full rate (1,025 shots of 200 words) with the
fitter kept busy. From release 1.4 sign-off's power and drop checks use that
run, from 60 us (the configuration ends at 55.2 us) to 1,690 us (the last
shot at 1,693.9 us), a window of 1.63 ms. The ``workload`` run stays the
throughput run. All figures are at the typical corner, with each lane
counted four times at its own run's figure.

Release 1.3 at the operating point
----------------------------------

Sign-off's power and drop checks on release 1.3's databases (lane-23 and
top-25), with the window above, against the release's own figures on
``workload``:

==================================  =============  ==============
figure                              ``workload``   ``lane_clock``
==================================  =============  ==============
lane, power (mW)                    18.37          36.16
lane, clock network (mW)            7.60           11.44
lane, registers (mW)                10.66          20.87
lane, logic (mW)                    0.10           3.63
lane, SRAMs (mW)                    0.01           0.22
lane, IR drop                       0.088%         0.104%
top's own cells, power (mW)         49.32          49.41
top, clock network (mW)             13.88          13.88
top, registers (mW)                 31.20          31.04
top, logic (mW)                     4.24           4.48
top, IR drop                        0.149%         0.149%
block, power (mW)                   122.79         194.03
==================================  =============  ==============

The top's run gave each lane 36.155 mW through ``[power] macro_mw``,
because a partial lane run (``--only power,ir``) does not count as the
lane's own run. The top's own cells change little, because the fitter was
already kept busy on ``workload``.

Full rate doubles the lane. Its registers are clocked far more often: the
threshold's registers are clocked in 80.8% of cycles, the correlator's in
85.5% and the capture's in 74.2%, where on ``workload`` their gates were
open in a few percent. The data itself now changes (logic 0.10 to
3.63 mW) and the window SRAMs are written and read (0.22 mW). So of
release 1.3's two cuts the lane's clock gates save little at full rate on
the threshold, correlator and capture histories, whose enable is the word
valid, and still save on the record, settings and readout gates, which
open once a shot. The leaves of size 2 keep their whole saving, which does
not depend on activity.

By cause, from ``scripts/power_breakdown.py`` on both folders:

=====  ===================================================================  =======  ======
rank   cause                                                                power    share
=====  ===================================================================  =======  ======
1      lane registers, other                                                62.586   32.3%
2      lane clock network                                                   45.749   23.6%
3      lane registers clocked every cycle, Q changing on under 1% of edges  20.905   10.8%
4      top registers clocked every cycle, Q changing on under 1% of edges   16.551   8.5%
5      lane logic                                                           14.504   7.5%
6      top registers, other                                                 14.491   7.5%
7      top clock network                                                    13.884   7.2%
8      top logic                                                            4.477    2.3%
9      lane SRAMs                                                           0.876    0.5%
10     top SRAMs                                                            0.002    0.0%
total                                                                       194.026  100.0%
=====  ===================================================================  =======  ======

The lanes' rows count all four lanes. The largest are the lanes' registers
that change with the data, which no gate can stop, and the lanes' clock
trees. The lanes' idle registers (20.9 mW) are bit slices of data words
whose upper bits do not change (the readout's pin registers, the
threshold's and correlator's word pipelines), with no enable that a gate
could be proved against. The top's idle registers (16.6 mW) are the
fitter's sample store (640 flops, 3.09 mW), the APB event counters
(320 flops, 1.85 mW), and the other enable-loaded groups of top-23t.

The goal
--------

The goal is 92% of release 1.3's block figure on ``lane_clock``, rounded
down: 178.5 mW, set as ``[[goal]]`` in ``signoff/lrx_top.toml`` before any
change. It replaces release 1.3's goal of 141.0 mW on ``workload``.

Results
-------

Sign-off's power check on ``lane_clock`` at the typical corner, each lane
counted four times at its own run's figure. The release runs are lane-24
and top-27:

==================================  ===========  ===========  ===========
figure (mW)                         release 1.3  release 1.4  change
==================================  ===========  ===========  ===========
lane, power                         36.16        34.38        -1.78
lane, clock network                 11.44        9.63         -1.81
lane, registers                     20.87        21.05        +0.18
top's own cells, power              49.41        49.93        +0.52
top, clock network                  13.88        14.11        +0.23
top, registers                      31.04        31.35        +0.31
block (top and four lanes)          194.03       187.44       -6.59
block on ``workload``               122.79       117.77       -5.02
==================================  ===========  ===========  ===========

The goal of 178.5 mW is missed by 8.94 mW, and it stays in
``signoff/pending`` after the three attempts below. The block's figure on
``workload`` comes from sign-off's power check run with
``[power] workload = "test=workload"`` and no window, in a copy of each
level's configuration under ``build/`` with its own ``--out``, the top
given each lane's ``workload`` figure (16.98 mW) as ``macro_mw``. On
``workload`` release 1.2 drew 156.76 mW.

The IR drop at this power is 0.094% in the lane and 0.152% at the top,
against 1.5% a level.

The attempts
------------

1. The lanes' clock trees (lane-24, review Q3 and Q4), kept. The tree
   builder hung the lane's clock gates and SRAMs on a tree of their own and
   balanced it against the register tree with chains of ``sg13g2_buf_16``,
   from an estimate of each gated branch that was up to 0.25 ns off. The
   lane's clock script now joins each gate to the register tree where its
   registers meet the ungated mean and removes that tree and its 72
   buffers, gives each SRAM a leaf of its own, and sizes every leaf by its
   slowest clock pin (``runs/lane_tree_gates.rst``). The lane's clock
   network went from 11.44 to 9.63 mW on ``lane_clock``, 7.2 mW for the
   block, and its clock-pin slew at the typical corner from 146.9 to
   113.2 ps.

2. Clock gates at the top, with the builder's gated trees joined to the
   register tree (top-26b and top-28), dropped. The 45 gates of top-23t
   stop 2,415 registers that load rarely: the fitter's sample store,
   results and reports, the EM files, the fit initialization, the APB
   event counters, shadows and operation registers, the deskew entries and
   the report FIFO's data registers. Each gated module was proved equal to
   release 1.3's, and the bench, coverage and mutants passed. Top-23t had
   given the builder the gated nets as a Tcl list, and it skipped each as
   a net of one sink (CTS-0041); joined by spaces every gated net got its
   tree. The gates were then joined to the register tree as in the lane,
   and the top's own cells fell from 49.93 mW (top-27) to 34.39 mW, the
   block to 171.90 mW, under the goal.

   The top's register tree came out wider with the gates: its registers
   spread over 0.53 ns at the tree stage, against 0.31 ns without them,
   and two registers of the fitter's EM ring (``ring_e[3][26]`` and
   ``[28]``) sat on a leaf 0.55 ns ahead of their launching registers'
   leaves. Top-26b ended at -0.234 ns after both ECO rounds. A last ECO
   round that clocked those two registers two and three ``sg13g2_buf_2``
   later brought top-28 to +0.035 ns and SIGNOFF PASS::

       early capture u_fitter.u_em.ring_e[3][28]$_DFF_P_: -0.240 ns, clocked 3 buffers later, launches with 6.16 ns
       early capture u_fitter.u_em.ring_e[3][26]$_DFF_P_: -0.190 ns, clocked 2 buffers later, launches with 5.51 ns
       stage 6_3_eco: WNS 0.035 ns, TNS 0.000 ns, hold 0.052 ns, cells 625950 um2, macros 4149402 um2

   The flat clock-tree check then failed. The top's registers spread over
   0.74 ns after routing, from 3.103 ns (seven spare flip-flops, then the
   fitter's seed registers at 3.18 ns) to 3.844 ns, and the core clock over
   0.898 ns across the hierarchy against 0.8 (``make checks``). Its hold
   buffers also rose from 229 to 832. The gates were taken out again.

3. Trees of the top's gated nets made otherwise, stopped at the tree stage.
   The flow's own clustering (leaves of eight under a buffer of size 8
   beside each gate) spread the top's registers over 1.4 ns, since a gate
   of size 1 drove its first level slowly. A second call of the tree
   builder for the gated nets stopped with CTS-0065, its delay tables out
   of range. The builder's single tree for gates and registers
   (``-no_insertion_delay``) predicted 0.687 ns across the hierarchy, over
   the stage's margin of 0.65 ns.

Top-27, the release, has release 1.3's top RTL with the new tree flow: the
derived delay (one ``sg13g2_buf_8`` ahead of its root), a buffer of its own
for each SRAM clock pin and leaves sized by slew. Its own cells draw
49.93 mW against release 1.3's 49.41 mW, and the core clock spreads
0.587 ns across the hierarchy.

Hold buffers
------------

Hold buffers (``hold*`` cells) from the databases:

=======================  ==========  =====  =============
run                      tree stage  final  area at final
=======================  ==========  =====  =============
lane-19 (release 1.2)    370         673    10,986 um2
lane-23 (release 1.3)    538         1,077  17,578 um2
lane-24 (release 1.4)    236         587    9,585 um2
top-25 (release 1.3)     81          238    3,886 um2
top-27 (release 1.4)     84          229    3,739 um2
top-28 (gates, dropped)  204         832    13,586 um2
=======================  ==========  =====  =============

In the lane the hold buffers are back under release 1.2's 673, because the
gated registers are now clocked with their neighbours.

What is left
------------

Of the 187.44 mW, the lanes' registers that change with the data take
about 63 mW and the lanes' clock trees about 39 mW. The lanes' idle
registers (about 21 mW) are bit slices of data words whose upper bits do
not change (the readout's pin registers, the threshold's and correlator's
word pipelines), with no enable that a gate could be proved against. The
top's enable-loaded registers (about 16 mW at release 1.3) need the gates
of attempt 2 with a register tree that keeps its spread, which this
release did not find.
