Lane: clock gates on the register tree
======================================

Release 1.3's lane (lane-23) reached sign-off with a clock-pin slew of
146.9 ps at the typical corner, against a limit of 150 ps, worst at
``u_threshold.deviation_line[12][11]$_DFF_P_/CLK``, and with 1,077 hold
buffers where release 1.2 had 673. Run lane-24t rebuilds the lane's core
clock tree around its clock gates and puts the spare flip-flops on the
tree. It was taken through the tree stage and the shift stage, not routed.

Hold buffers
------------

We stripped the 538 hold buffers from lane-23's tree database and timed
hold at the fast corner with the 0.03 ns margin of the tree stage. Each
buffer was then counted against the launch and capture registers of the
endpoint that it served, by the gate (or port) that clocks them:

=============================================  =============  =============  ========
launch, capture                                lane-19 (1.2)  lane-23 (1.3)  lane-24t
=============================================  =============  =============  ========
input port, ungated register                   180.5          197.5          154.5
ungated register, output port                  46.5           48.0           27.0
``u_correlator.u_history_gate``, ungated       48.0           101.5          0
``u_marker_align.u_record_gate``, ungated      0              21.0           0
``u_threshold.u_sample_line_gate``, ungated    1.0            17.0           0
``u_capture.u_back_gate``, ungated             0              16.5           0
other gated launches                           27.0           36.5           0
endpoints without a miss once stripped         67.0           100.0          54.5
total                                          370            538            236
=============================================  =============  =============  ========

A buffer shared by several endpoints counts a part to each. The input
ports are mostly ``rx_data`` (40 endpoints, with a minimum input delay of
-0.2 ns against ``rx_clk``) and the ``cfg_*`` inputs.

Of lane-23's 237 hold misses launched by a gated register, 181 were scan
hops, a gated register's ``Q`` straight into the ``SCD`` of the next,
ungated register on its chain. The gated registers were clocked early. At
the slow corner on the placement estimates the history registers arrived
at 1.862 to 2.142 ns (mean 2.046) against 2.085 to 2.331 ns (mean 2.286)
for the ungated ones.

The builder puts the 19 core_clk gates and both SRAMs on a tree of their
own and balances it against the register tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 21 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1690 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 62 delay buffers

Its estimate of the gated branches was up to 0.25 ns off the timer's. The
history gate got no delay ahead of it (its clock pin at 0.803 ns, on a
leaf of size 2), and seven ``sg13g2_buf_16`` (``delaybuf_55`` to
``delaybuf_61``, 0.72 ns) went in at the root of the register tree to wait
for it. Other gates ended up to 0.1 ns late.

Slew
----

The worst pins sit on leaves of size 2 with eight registers on about 60 um
of wire. The tree stage's estimate and lane-23's routed extraction at the
typical corner compare as follows:

==========================================  ==========  ========  ======
clock pin                                   tree stage  routed    ratio
==========================================  ==========  ========  ======
``u_threshold.deviation_line[12][11]``      157.0 ps    146.9 ps  0.936
``u_threshold.deviation_line[4][12]``       136.9 ps    131.9 ps  0.963
==========================================  ==========  ========  ======

Over the 604 clock pins whose estimate exceeds 100 ps, the routed slew is
0.83 to 1.06 times the estimate (mean 0.94).

So routing can add 6% to a pin's estimate, and we keep the estimate at
most 125 ps for a routed slew of at most 133 ps, under our target of
135 ps. Routing moved lane-23's arrivals 0.16 ns later on average and its
core skew from 0.522 ns to 0.480 ns.

Fix
---

After the builder, ``flow/lrx_lane/clock.tcl`` now:

- moves each register that the builder left on a branch buffer onto the
  nearest leaf of its own tree with room, or a new leaf (16 registers, 5
  new leaves),
- takes the gates and SRAMs off their tree and removes it and the delay
  chains (72 buffers),
- joins each gate to the branch of the register tree whose arrival, plus
  the gate's own branch delay, meets the ungated registers' mean, and gives
  each SRAM a leaf of its own,
- makes every core_clk leaf the smallest buffer whose slowest clock pin is
  under 190 ps at the slow corner (546 of size 2, 8 of size 4), and
- moves any gate whose registers still miss the mean by more than 0.04 ns,
  in three passes with the timer.

The gates end within 0.052 ns of the mean::

    core_clk u_correlator.u_history_gate.u_cell: 324 sinks, 1.630 to 1.750 ns, mean +0.018 ns against the ungated 1.679 ns
    core_clk u_capture.u_history_gate.u_cell: 280 sinks, 1.571 to 1.647 ns, mean -0.052 ns against the ungated 1.679 ns

The placement stage joins each spare flip-flop's clock pin to the core
clock, so the builder puts it on a leaf, and the tree stage marks it
dont_touch once the tree is built.

Results
-------

Tree stage, placement estimates, with slow-corner arrivals and skew, the
typical corner's slew and clock power (``report_power``, clock nets at the
clock rate), and hold buffers after the stage's repair:

========================  ==========  ==========  ==========  ==========  ==========  ==========
figure                    lane-23     spares      gates       branch      taps by     lane-24t
                                      clocked     on tree     sinks,      arrival
                                                              leaves
========================  ==========  ==========  ==========  ==========  ==========  ==========
hold buffers              538         537         303         268         234         236
setup WNS (ns)            -0.031      +0.014      +0.018      +0.012      -0.005      -0.032
core arrivals (ns)        1.862-      1.862-      1.382-      1.495-      1.523-      1.523-
                          2.384       2.392       1.833       1.835       1.790       1.789
core mean (ns)            2.242       2.244       1.634       1.639       1.669       1.677
core skew (ns)            0.522       0.530       0.451       0.341       0.267       0.266
rx last, skew (ns)        1.339,      1.341,      1.341,      1.341,      1.341,      1.341,
                          0.143       0.146       0.146       0.146       0.146       0.146
clock pin slew (ps)       157.0       157.0       317.3       118.4       118.4       118.4
clock power (mW)          10.8        10.9        9.3         9.3         9.3         8.8
``sg13g2_buf_16``         364         364         301         301         301         215
``sg13g2_buf_8``          578         578         574         576         576         574
``sg13g2_buf_4``          0           0           0           5           5           8
``sg13g2_buf_2``          474         474         469         469         469         554
========================  ==========  ==========  ==========  ==========  ==========  ==========

The columns after lane-23 add one change each: the spare flops on the
core clock, the gates on the register tree (its SRAMs then took shared
leaves and read 317 ps), registers on branch buffers moved and the worst
leaves sized, the tap chosen by arrival in three passes, and every core
leaf sized by slew (lane-24t). The buffer counts include the delay
buffers. The setup figure is that after hold repair, which took lane-24t
from +0.003 ns to -0.032 ns on ``u_elastic.head_data[29]``, as it took
lane-23 to -0.031 ns on ``u_elastic.read_gray[1]``. The shift stage reads
+0.897 ns. Registers on port paths stay within 0.1 ns of the mean at both
corners. Cell area falls from 479,816 um2 to 468,877 um2.

Spare and view checks
---------------------

``scripts/spares.tcl`` now wants each spare flip-flop's clock pin on a net
that reaches the ``core_clk`` port through buffers alone, and
``scripts/views_check.tcl`` wants ``core_clk``, and no other clock, on it.
On lane-24t's tree database the spare check passes::

    lrx_lane: 24 clusters, 216 spare cells, 0 tie pairs

With ``spare_0_flop/CLK`` disconnected, and ``spare_1_flop/CLK`` moved
behind the correlator's history gate, it fails::

    fault: spare_0_flop/CLK is not on the core clock
    fault: spare_1_flop/CLK is not on the core clock
    lrx_lane: 2 faults

The view check was run on release 1.3's lane netlist, its slow SPEF and its
functional SDC, with the spare flip-flops' clock pins moved by hand onto a
core_clk leaf. It then reads ``spare flops on core_clk: 24`` and a clean
``check_setup``. With ``spare_0_flop/CLK`` left open it fails::

    fault: check_setup lrx_lane_slow.func.sdc: Warning: There is 1 unclocked register/latch pin.
    fault: check_setup lrx_lane_slow.func.sdc: spare_0_flop/CLK
    fault: spare_0_flop/CLK is clocked by {}, not core_clk

Both edited netlists also fail on the parasitics of the leaf net, whose
SPEF does not have the moved pins.

Not checked
-----------

The lane was not routed, so the routed slew, skew and hold count rest on
lane-23's correlation. The top was not rebuilt around this lane. Its
registers are delayed by six ``sg13g2_buf_8`` towards the lanes' deeper
tree, and lane-24t's registers arrive about 0.57 ns earlier than
lane-23's, so the count must be derived again. The spare and view checks
now fault on release 1.3's databases and views, whose spare flops have
their clock pin tied low. The rx_clk tree, with 272 leaves of
``sg13g2_buf_16`` and ``sg13g2_buf_8`` behind the elastic buffer's entry
gates, was left as the builder makes it.
