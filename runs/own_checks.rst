Own checks
==========

Seven scripts in ``scripts/`` cover what the sign-off command does not
measure. Each ends with one line, ``NAME: PASS, ...`` or ``NAME: FAIL, ...``,
and exits with status 0 only on a pass. A check whose inputs are missing, or
whose tool stops or leaves no result, fails. The work folders are under
``build/ownchecks/``, where every database is copied before it is read.

===============  ===========================================================  ==================================
check            what it measures                                             inputs
===============  ===========================================================  ==================================
``scan_shift``   0011 and a pseudo-random stretch shifted through every       newest database of each level
                 chain at 25 MHz, ``scan_en`` and ``test_mode`` at 1, chain
                 lengths traced from ``scan_in`` to ``scan_out``
``four_state``   no X or Z on ``rpt_valid``, ``pready``, ``pslverr`` and      RTL of ``design.json``
                 ``irq`` for 20 us after reset, clocks and resets only
``gray_spread``  datapath delay and bit-to-bit arrival spread of every        sign-off's final databases of both
                 Gray bus into its first synchronizer stage, flat, every      levels and its parasitics of each
                 lane as placed in the top; writes the Gray bus report        corner
``flat_timing``  setup and hold WNS of the flat receiver, both modes          sign-off's final netlists and
                                                                              parasitics of both levels
``clock_tree``   core and rx insertion and skew, in each lane and across      as ``flat_timing``
                 the hierarchy
``utilization``  cells of every level and SRAMs over the core less the        routed database of each level
                 keep-out
``views_check``  every hand-off view read back by OpenROAD (LEF, Liberty),     ``build/views/``
                 OpenSTA (netlist, SPEF, SDC) and KLayout (GDS), with a
                 manifest; ``make views-check``, not part of ``make checks``
===============  ===========================================================  ==================================

The scan bench uses Verilator with cell models that Yosys reads from the
kit's Liberty. The clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``) have
statetables that Yosys leaves out, so ``scripts/scan_shift_cells.v`` models
them. The SRAMs are empty boxes, since shift never reads them. Flip-flops
start at random values, so a chain that reads back its old contents or zeros
cannot pass. Each chain's length is found from the bits that come out and
compared with the traced length. The top is simulated with the lane's
netlist in its four places, so its chains 5 to 24 run through the lanes.

The Gray buses are found by query: every synchronizer with two or more first
stages, whose bits each have exactly one register behind them. The spread is
judged on the latest late arrival less the earliest early arrival, both from
the launching edge at the clock port, so the 5% derates count against it.
The check times both levels flat, so the lanes' buses are measured with the
top's clock arrivals, and it fails when one of the three buses of a lane is
not found or a loaded net has no parasitics.

The flat checks read both levels' netlists and parasitics in one ``sta``
session a corner, the lane's with ``-path u_laneN``, and the top's SDC of each
mode. The top's constraints see the lanes as views and do not bound the
crossings inside them, so the script repeats the lanes' own crossing bounds
(one destination period, no hold). Before a sign-off run the flow's
``final.odb`` and ``final.spef`` serve, one extraction for both corners, and
with ``STAGE=5_cts`` the scripts write netlists and placement parasitics of
the tree databases for an estimate.

Results
-------

``make checks`` was run on lane-18 and top-14 from 00:11 to 00:22 UTC. The
flat checks read sign-off's final netlists of both runs and its SPEF of each
corner (``C_UNIT`` 1.12 slow, 0.88 fast), and ``scan_shift`` and
``utilization`` read the flow's ``final.odb`` of each level. Five checks
pass and ``flat_timing`` fails.

===============  ========  =====================================================================
check            result    figures
===============  ========  =====================================================================
``scan_shift``   PASS      lane 5 chains of 1,182, 1,182, 1,183, 697 and 697 flip-flops, top
                           25 chains, 25,204 flip-flops with the lanes, every length as traced
``four_state``   PASS      the four outputs known for 20 us after reset
``gray_spread``  PASS      12 buses in the four lanes, none at the top, worst spread 0.577 ns
                           and datapath 0.574 ns (read pointer, slow corner)
``flat_timing``  FAIL      setup -0.062 ns (TNS -0.070 ns) in ``func`` at the slow corner,
                           ``rpt_ready`` into ``u_report_fifo.wr_ready``, the other three runs
                           met, hold +0.052 ns at worst
``clock_tree``   PASS      core insertion at most 3.651 ns, skew 0.506 ns in a lane and
                           0.731 ns across the hierarchy, rx insertion at most 1.485 ns and skew
                           0.161 ns (worst of both corners)
``utilization``  PASS      51.2%, 52% planned
===============  ========  =====================================================================

The flat timing of both levels fails at the slow corner in the functional
mode by 62 ps, on the report stream's ready input:

===============  ===============  ===============  ===============
flat timing      setup WNS (ns)   TNS (ns)         hold WNS (ns)
===============  ===============  ===============  ===============
func, slow       -0.062           -0.070           +0.117
func, fast       +1.885           0.000            +0.052
shift, slow      +4.243           0.000            +0.117
shift, fast      +6.101           0.000            +0.052
===============  ===============  ===============  ===============

::

    Startpoint: rpt_ready (input port clocked by core_clk)
    Endpoint: u_report_fifo.wr_ready$_DFF_PN0_
                              3.36    3.36   clock network delay (propagated)
                              3.60    6.96 v input external delay
                              ...
                                      9.59 ^ u_report_fifo.wr_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                      9.53   data required time
                                     -0.06   slack (VIOLATED)

The second endpoint is ``u_report_fifo.level[8]`` at -0.01 ns. The path is
ten gates of the FIFO's level and ready logic after ``rpt_ready``. The top's
own sign-off meets it by 0.172 ns, because there the input budget counts from
the mean arrival of the top's core flip-flops. Flat, that mean includes the
lanes' flip-flops and lies about 0.15 ns later, so the budget starts at
3.36 ns instead of 3.21 ns. A trial ECO round with core-clock input budgets
0.25 ns tighter (top-15t) reached only -0.059 ns. The miss stays in
``signoff/pending`` under ``flat_timing``.

The Gray buses are the same in every lane, apart from the read pointer's
spread (0.555 to 0.577 ns slow, 0.245 to 0.253 ns fast):

=====================================  =====  ===================  ===================
bus (each lane)                        bits   slow: datapath,      fast: datapath,
                                              spread (ns)          spread (ns)
=====================================  =====  ===================  ===================
``u_write_pointer_sync`` (rx to core)  6      0.504, 0.268         0.209, 0.120
``u_slip_count_sync`` (rx to core)     4      0.485, 0.321         0.199, 0.140
``u_read_pointer_sync`` (core to rx)   6      0.574, 0.555-0.577   0.232, 0.245-0.253
=====================================  =====  ===================  ===================

=====================  ======================  ======================  ===========
clock tree             slow (ns)               fast (ns)               limit (ns)
=====================  ======================  ======================  ===========
core, lane flip-flops  2.920 to 3.651, 0.506   1.262 to 1.556, 0.216   5.1, 0.6
core, top flip-flops   3.065 to 3.386          1.334 to 1.480
core, top SRAM pins    3.210 to 3.247          1.392 to 1.406
core, all levels       skew 0.731              skew 0.295              0.8
rx, each lane          1.323 to 1.485, 0.161   0.578 to 0.628, 0.049   4.6, 0.5
=====================  ======================  ======================  ===========

The utilization counts 3,389,309 um2 of cells and SRAMs over the core of
6,782,536 um2 less the keep-out's 158,108 um2.

Estimates on the tree databases
-------------------------------

With ``STAGE=5_cts`` (placement parasitics, lane of 07:39, top of 07:43) both
flat checks fail, and both failures show something that neither level sees
alone.

===================  ===============  ===============  ===============
flat timing          setup WNS (ns)   TNS (ns)         hold WNS (ns)
===================  ===============  ===============  ===============
func, slow           +0.002           0.000            +0.143
func, fast           +2.043           0.000            -0.004
shift, slow          -2.255           -932.779         +0.143
shift, fast          +3.207           0.000            -0.004
===================  ===============  ===============  ===============

In shift, ``core_rst_n`` passes the top's bypass mux and then the lane's
(``u_lane3/_17608_``), and reaches the lane's reset tree 9.08 ns after the
mean clock arrival against its bound of 7.14 ns. The lane's own constraints
time only the part inside the lane::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_lane3/u_elastic.slip_gray_core[0]$_DFF_PN0_
         9.08 ^ u_lane3/u_elastic.slip_gray_core[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
         7.14    7.14   max_delay
        -2.26   slack (VIOLATED)

The hold miss of 4 ps is ``scan_in[0]`` into the scan input of
``u_report_fifo.rpt_data[63]``, whose input delay counts from the mean
arrival of every register, the lanes' too.

=====================  ======================  ======================  ===========
clock tree             slow (ns)               fast (ns)               limit (ns)
=====================  ======================  ======================  ===========
core, lane flip-flops  2.61 to 2.95, 0.27      1.15 to 1.31, 0.13      5.1, 0.6
core, top flip-flops   2.79 to 2.97            1.23 to 1.31
core, top SRAM pins    1.39 to 1.50            0.63 to 0.68
core, all levels       skew 1.57               skew 0.68               0.8
rx, each lane          1.24 to 1.28, 0.04      0.54 to 0.56, 0.02      4.6, 0.5
=====================  ======================  ======================  ===========

The top's five SRAM clock pins are clocked 1.1 to 1.6 ns before the
flip-flops of both levels. Without them the spread across the hierarchy is
0.36 ns at the slow corner.

The path through sign-off's folders was tried with stand-in files: the lane's
routed ``final.odb`` of 07:51 with the flow's extraction, and the top's tree
database with placement parasitics. Both scripts ran to the end (clock skew
across the hierarchy 1.64 ns, flat setup WNS -1.825 ns in ``func`` and
-3.304 ns in ``shift`` at the slow corner). The worst ``func`` path is inside
the routed lane, from ``u_elastic.u_rx_reset_copy.sync_stage2_reg`` to
``u_elastic.read_gray[4]``, through a ``sg13g2_nand3_1`` with a 2.59 ns slew.
These are no results of the design, since the lane was being routed again.

Failures on bad inputs
----------------------

Every check was run once on an input that must fail, and it failed with
status 1.

``scan_shift``. In a copy of the lane's tree database the select of the
lane's reset bypass mux (``_17608_``) was tied low, so the reset pipeline
register drives the lane's core reset in ``test_mode`` too, as in review
item L2. The three core chains lost their pattern, the rx chains passed::

    lrx_lane chain  0:  1211 flops traced, pattern lost
    lrx_lane chain  3:   697 flops traced,   697 shifted, pattern intact
    scan_shift: FAIL, lrx_lane: SCAN FAIL: 3 of 5 chains

``four_state``. In a copy of the RTL the report FIFO's reset held
``rpt_valid`` at its own value instead of clearing it::

    400.000 ns: rpt_valid is x
    four_state: FAIL, FOUR STATE FAIL: 3802 unknown samples, the first of rpt_valid at 400.000 ns

``gray_spread``. In a copy of the lane's tree database bit 0 of the write
pointer was sent through four ``sg13g2_dlygate4sd3_1`` cells ahead of its
first stage::

    u_elastic.u_write_pointer_sync      6  core_clk    7.143     2.979   2.566    2.758  FAIL
    gray_spread: FAIL, 2 level and corner runs over a limit (datapath over one destination period or spread over 1.0 ns)

``flat_timing`` and ``clock_tree``. With no routed netlist each stops at
once, and on the tree databases each failed on the figures above::

    flat_timing: FAIL, not run: no routed netlist of lrx_top
    flat_timing: FAIL, 3 of 4 mode and corner runs have negative slack, worst setup WNS -2.255 ns, hold WNS -0.004 ns (estimate on 5_cts.odb with placement parasitics, not routed)
    clock_tree: FAIL, 1 rows over a limit: core insertion 2.948 ns, skew 0.272 ns in a lane and 1.573 ns across the hierarchy, rx insertion 1.278 ns and skew 0.042 ns, worst of both corners (estimate on 5_cts.odb with placement parasitics, not routed)

``utilization``. With the keep-out blockage removed from a copy of the top's
placed database, the check failed before counting. On the unchanged placed
databases it passed at 51.8%, and on the newest databases it failed at
55.5%::

    utilization: FAIL, no keep-out blockage at the northeast corner of the top

Gray buses, clock trees and views of lane-17 and top-12
--------------------------------------------------------

The Gray check now times both levels flat from sign-off's final databases,
with sign-off's SPEF of each corner (``C_UNIT`` 1.12 slow, 0.88 fast), and
writes its report to ``build/ownchecks/gray_spread/report.txt``, headed by
the runs, the databases, the parasitics and the commit. It finds the twelve
buses of the four lanes and none at the top (the top's synchronizers are
single bits). In the lane alone the read pointer's spread was 0.400 ns.
Flat, its source ``core_clk`` arrives with the top's tree, and the spread is
0.583 ns.

=====================================  =====  ===================  ===================
bus (each lane)                        bits   slow: datapath,      fast: datapath,
                                              spread (ns)          spread (ns)
=====================================  =====  ===================  ===================
``u_write_pointer_sync`` (rx to core)  6      0.529, 0.284-0.285   0.219, 0.126
``u_slip_count_sync`` (rx to core)     4      0.543, 0.352-0.353   0.219, 0.149
``u_read_pointer_sync`` (core to rx)   6      0.594, 0.561-0.583   0.240, 0.251-0.259
=====================================  =====  ===================  ===================

``clock_tree`` passed with the same figures as before, and its report now
carries the same header and the slack against each limit. ``views_check``
passed on the views of lane-17 and top-12. Every loaded net had parasitics,
and both levels timed in both modes at the slow corner (lane setup +0.584 ns,
top -0.852 ns in ``func``, the fitter paths). It also passed on a scratch
folder with sign-off's SPEFs under per-corner names, timing the fast corner
too.

Each check was run once on bad input and failed with status 1. For the
detour, bit 0 of the write pointer was sent through four
``sg13g2_dlygate4sd3_1`` in a copy of the lane's database (a short OpenROAD
script with ``odb::dbInst_create``). For the missing bus, the slip count's
first stages were renamed to ``first_reg`` in another copy::

    LANE_ODB=build/ownchecks/scratch/lane_detour.odb scripts/gray_spread.sh
    u_lane0/u_elastic.u_write_pointer_sync   6  rx_clk0  core_clk  7.143  3.014  4.129  2.733  1.000  -1.733  FAIL
    no parasitics: u_lane0/detour_net0
    gray_spread: FAIL, 2 of 2 corners over a limit, unmeasured or unannotated; 24 bus measurements at two corners, worst spread 2.733 ns, datapath 3.014 ns, runs lane-17 and top-12

    LANE_ODB=build/ownchecks/scratch/lane_rename.odb scripts/gray_spread.sh
    u_lane0/u_elastic.u_slip_count_sync      -  not found by the query, FAIL
    gray_spread: FAIL, 2 of 2 corners over a limit, unmeasured or unannotated; 16 bus measurements at two corners, worst spread 0.583 ns, datapath 0.594 ns, runs lane-17 and top-12

For the views, the lane's SPEF was cut to its first 12 MB in a scratch copy
of ``build/views``::

    VIEWS=build/ownchecks/scratch/views scripts/views_check.sh
    Error: 1670 build/ownchecks/scratch/views/lrx_lane/lrx_lane.spef line 515011, syntax error
    views_check: FAIL, 6 faults in the views of build/ownchecks/scratch/views (see build/ownchecks/scratch/views/MANIFEST.txt)

Both failing Gray runs also showed nets without parasitics, because the
copies no longer match sign-off's SPEF. The read-back checks only that the
views can be read and timed. It does not compare them with sign-off's
figures, and the SDCs' warnings from ``check_setup`` (resets with no input
delay) are counted in the manifest, not failed.

Not checked
-----------

The Gray and clock checks read sign-off's parasitics, and ``flat_timing``
and ``clock_tree`` sign-off's netlists, so they follow a sign-off run. The
scan bench checks shift only, so capture and the chains' timing are left to
sign-off's timing of the ``shift`` mode. The four-state run holds every input still, and
``rpt_data`` is still unknown at its end (no report has been written), which
the check does not judge because it is no control output.
