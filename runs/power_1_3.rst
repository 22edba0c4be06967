Power of release 1.3
====================

Release 1.3 cuts the block's power on the sustained workload from
156.76 mW to 122.79 mW (21.7% less), against a goal of 141.0 mW. The
figures are sign-off's power runs on the bench's ``workload`` test at the
typical corner, as in ``power_1_2.rst``, with each lane counted four times
at its own run's figure. The release runs are lane-23 and top-25.

Two changes cut it. Clock gates in the lane stop 613 registers that keep
their value in nearly every cycle, and the clock trees of both levels end
in ``sg13g2_buf_2`` leaves in place of ``sg13g2_buf_8``. Three flow
changes from the same review (P2 to P4) were made alongside and cost or
save little power. A third cut, clock gates at the top, was tried and
dropped.

Results
-------

===========================  ===========  ===========  ===========
figure (mW)                  release 1.2  release 1.3  change
===========================  ===========  ===========  ===========
lane, power                  25.17        18.37        -6.80
lane, clock network          10.59        7.60         -2.99
lane, registers              14.47        10.66        -3.81
top's own cells, power       56.08        49.32        -6.76
top, clock network           20.07        13.88        -6.19
top, registers               31.78        31.20        -0.58
block (top and four lanes)   156.76       122.79       -33.97
===========================  ===========  ===========  ===========

From ``build/signoff/lrx_top/report.json`` of top-25, to four places::

    "power_mw": 122.7869, "clock_power_mw": 13.8844, "sequential_power_mw": 31.2004,
    "combinational_power_mw": 4.2367, "macro_power_mw": 73.4654, "leakage_power_mw": 0.0080,
    "workload_ns": 813824.777

and of lane-23::

    "power_mw": 18.3658, "clock_power_mw": 7.6006, "sequential_power_mw": 10.6588,
    "combinational_power_mw": 0.0998, "macro_power_mw": 0.0066

Release 1.3 by unit and kind
----------------------------

From ``scripts/power_breakdown.py`` on the sign-off folders of lane-23 and
top-25, in the form of ``power_1_2.rst``:

.. table:: Power by unit, whole block, 4 lanes and the top (mW)

   ===========================  ======  =======  ======
   unit                         cells   power    share
   ===========================  ======  =======  ======
   lane: clock tree               5664   30.003   24.4%
   fitter                         3839   23.685   19.3%
   lane: correlator               4488   16.974   13.8%
   clock tree                     1024   13.884   11.3%
   lane: threshold                5252   10.629    8.7%
   lane: capture                  2428    5.763    4.7%
   APB registers                  1033    4.845    3.9%
   logic, not attributed        160540    4.237    3.5%
   lane: marker alignment         1048    3.639    3.0%
   lane: elastic buffer           6060    3.331    2.7%
   lane: readout                   676    2.631    2.1%
   report FIFO                     233    1.176    1.0%
   deskew control                  167    0.987    0.8%
   lane: logic, not attributed  186136    0.399    0.3%
   templates                        51    0.296    0.2%
   other                           388    0.212    0.2%
   lane: other                     876    0.068    0.1%
   lane: window SRAMs                8    0.026    0.0%
   total                        379911  122.787  100.0%
   ===========================  ======  =======  ======

.. table:: Power by kind, whole block (mW)

   =============  ======  ========  =========  =======  =======
   kind           cells   internal  switching  leakage  total
   =============  ======  ========  =========  =======  =======
   clock network    6892    22.015     22.267    0.005   44.287
   registers       25236    72.841      0.977    0.017   73.836
   logic          347772     1.505      3.119    0.012    4.636
   SRAMs              11     0.027      0.000    0.002    0.029
   total          379911    96.387     26.364    0.035  122.787
   =============  ======  ========  =========  =======  =======

Each change alone
-----------------

Each cut was judged on the lane with a full run and a sign-off power run
before the two were put together.

==================================================  ========  ==========  ==========
run                                                 level     power (mW)  clock (mW)
==================================================  ========  ==========  ==========
lane-19 (release 1.2)                               lane      25.17       10.59
lane-20: the lane's clock gates, release 1.2 flow   lane      21.03       10.07
lane-21t: release 1.2 RTL, leaves of size 2         lane      21.67       7.36
lane-22t: lane-21t with wire estimates per corner   lane      21.66       7.36
lane-23: gates and new flow (release)               lane      18.37       7.60
top-21 (release 1.2), top's own cells               top       56.08       20.07
top-22t: leaves of size 2, around lane-22t          top       49.26       13.82
top-25: the release, around lane-23                 top       49.32       13.88
==================================================  ========  ==========  ==========

The gates take 3.6 mW off a lane's registers at the flops (14.47 to
10.86 mW in lane-20), as the enables' duty on the workload predicted (the
capture history's gate is open in 1.7% of cycles, the record and settings
gates in under 0.01%). They save little in the tree, because the leaf
buffers ahead of a gate still run. Leaves of size 2 take 3.2 mW off the
lane's tree and 6.3 mW off the top's. Together the two cuts on the lane
add up (25.17 to 18.37 mW), since one works on the flops and the other on
the buffers.

Flow changes from the same review
---------------------------------

Hold repair now estimates the fast corner's wires at 0.88 (P3). In the
lane it came out 23 hold buffers and 386 um2 smaller at the same tree
(lane-21t against lane-22t). The gates then added hold buffers of their
own, because a gated register is clocked a gate's delay after its
neighbours. Hold buffers (``hold*`` cells) from the databases:

=====================  ==========  ==============  =====  ================
run                    tree stage  global route    final  area at final
=====================  ==========  ==============  =====  ================
lane-19 (release 1.2)  370         662             673    10,986 um2
lane-21t               304         734             758    12,374 um2
lane-22t (P3)          329         730             735    11,988 um2
lane-23 (release)      538         1,076           1,077  17,578 um2
top-21 (release 1.2)   78          149             170    2,776 um2
top-22t (P3)           81          148             158    2,580 um2
top-24                 81          145             157    2,564 um2
=====================  ==========  ==============  =====  ================

The hold buffers cost almost no power (``sg13g2_dlygate4sd3_1`` switches
with its data), but in the lane they take 6,600 um2 more than before.

The tree stage keeps two-buffer repair chains and lets an electrical
repair buffer what removing longer chains leaves bare (P4). At the top's
tree stage setup went from -0.554 ns (top-21) to -0.026 ns (top-22t), and
the 870 um fitter wire that top-21 left bare (0.183 pF, 2.34 ns of slew)
was buffered (0.097 pF, 1.26 ns). The repair buffered 126 other nets as
well. The rows after routing now read the routed extraction (P2): top-22t's
``6_3_eco`` row reads +0.185 ns, as its final row and sign-off do, where
top-21's read -0.373 ns. These rows show what the estimates hid: the top's
first ECO round leaves setup worse on the extraction (+0.246 to -0.160 ns
in top-22t) and the second brings it back (+0.125 ns).

Clock skew across the hierarchy
-------------------------------

The lane's gates and smaller leaves put its registers deeper in its own
tree, so top-24, built around lane-23 with the top's tree of release 1.2,
spread 1.199 ns across the hierarchy at the slow corner (lanes 3.505 to
4.189 ns, the top's registers 2.990 to 3.464 ns; ``make checks``), against
0.8 ns, and the flat check missed setup by 0.336 ns from ``rpt_ready``
into the report FIFO, whose registers then sat far from the mean arrival.
Six ``sg13g2_buf_8`` between the clock tap and the top's root, 0.1 ns each
on the placement estimates, moved the top's registers to 3.704 to
4.163 ns in top-25. The spread is now 0.712 ns and the flat check meets
setup by 0.199 ns. The six buffers cost about 0.06 mW.

Tried and dropped
-----------------

Clock trees, judged at the lane's tree stage (core-clock spread from the
placement estimates, slow corner):

===========================================  ======  ==========  ===================================
tree                                         spread  clock slew  outcome
===========================================  ======  ==========  ===================================
release 1.2 (the builder picked buf_8)       0.42    169 ps      baseline
leaves buf_2, branches buf_4                 0.71    221 ps      dropped, skew
the same with balanced levels                0.71    221 ps      dropped, no effect
leaves buf_4, branches buf_8                 0.46    151 ps      dropped, saves less
leaves buf_2, branches buf_8                 0.42    200 ps      kept, then without dummy loads
the same, buffers every 200 um               0.32    190 ps      dropped, 450 buf_16 in the tree
===========================================  ======  ==========  ===================================

Clock gates at the top (run top-23t). The same rule as in the lane put 45
gates in front of 2,415 top registers: the fitter's sample store, results
and report registers, the EM files, the APB event counters, shadows and
copies, the deskew entries and the report FIFO's data registers. Each
gated module was proved equal to release 1.2's, the bench passed, and the
activity of release 1.2 put the saving at about 11.8 mW at the flops. It
failed at the tree. The top's tree is built from a list of nets, because
its trunk is placed by script, and given that list the tree builder took
every gated net for a net of one sink::

    [WARNING CTS-0041] Net "u_apb_regs.copy_clk" has 1 sinks. Skipping...

Left to trace the clocks itself, it built the gated trees but balanced
them by delaying every top register, and a trial of that tree stage read
the top's registers 1.25 ns after the lanes' (3.90 ns against 2.65 ns, at
the slow corner on placement estimates), against 0.8 ns of skew across the
hierarchy, with 373 ``sg13g2_buf_16`` in the tree. The top's RTL went back
to release 1.2's. Gates at the top need a tree of their own making, or
groups small enough to need no tree, and are left for a later release.

Not done
--------

The lane's free-running pipelines (the correlator's partial sums, the
threshold's word pipelines, the readout's pin registers) have no enable
in the RTL, so no gate can be proved equal to them by the recipe above.
They are the largest part of the lane's 10.66 mW of registers. The
workload runs the lanes at 2.6% of their word rate, so these figures
are close to idle power for the lanes; a lane at full rate was not
simulated for power.
