Runs
====

``runs.csv`` has one row for each stage of each run that decided something.
Trials (top-12f, top-15t, top-18t) stand ahead of the full runs in it, because the
project's own checks name the last run of each level in their reports.
WNS and TNS are setup slack in ns at the slow corner (1.08 V, 125 C) with
5% derates and the setup uncertainty, with ideal clocks up to placement. The
stages after the trees use placement parasitics, 6_1_groute the global
routes' estimates, and final the parasitics extracted from the routed
database with the kit's rules. 5_2_shift gives the shift mode's figures.
6_2_route and the ECO rounds (6_3_eco_1, 6_3_eco_2, 6_3_eco) read the
parasitics extracted from their own routed database, as final does; up to
lane-19 and top-21 their rows read placement estimates. Hold is the worst hold slack, before any
hold repair up to placement and after it later. Area is the level's own
standard cells in um2, fill and decap aside. Overflow and DRC count stay
empty until a run is routed.

=========  ================================================================  ==============================
run        what changed                                                      record
=========  ================================================================  ==============================
lane-1     first placement of the lane's RTL at the plan's outline           lane_first_placement.rst
lane-2     tie cells in groups of eight                                      lane_first_placement.rst
lane-3     lane core 1,372.8 by 665.28 um                                    lane_first_placement.rst
lane-4     setup repair at placement by sizing only                          lane_first_placement.rst
lane-5     the lane's RTL with its abort bit in place, clean rebuild         none
lane-6     first clock trees, stock buffer list                              lane_first_clock_tree.rst
lane-7     clock trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8``              lane_first_clock_tree.rst
lane-8     the lane's RTL at 15,727 cells on the same outline                lane_outline_after_tree.rst
lane-9     lane core 1,410.24 by 687.96 um                                   lane_outline_after_tree.rst
lane-10    scan controls timed in the flow, global routing added             scan_controls.rst
lane-11    the RTL after its timing fixes (128 samples)                      rtl_timing_fixes.rst
lane-12    ``scan_en`` alone timed in the flow, ``test_mode`` held, and      scan_controls.rst,
           the first detailed routing                                        lane_first_route.rst
lane-13    wire capacitance correlated against extraction                    lane_first_route.rst
lane-14    setup repair in the shift mode, hold margin 0.05 ns at global      lane_first_route.rst
           route
lane-15    margins of 15% on slew and 0.1 ns on hold at global route          lane_first_route.rst
top-1      first placement of the top's RTL                                  top_first_placement.rst
top-2      sizing only at placement, fitter's next RTL                       top_first_placement.rst
top-3      the fitter's RTL with its adder module, clean rebuild             none
top-4      the top's RTL at 22,466 cells, around the lanes of lane-9         lane_outline_after_tree.rst
top-5      first clock trees of the top, with its scripted trunk             top_first_clock_tree.rst
top-6      global routing with the report FIFO flat                          top_report_fifo_upright.rst
top-7      report FIFO SRAMs upright                                         top_report_fifo_upright.rst
top-8      the RTL after its timing fixes, around the lanes of lane-11       rtl_timing_fixes.rst
top-9      wire capacitance correlated, around the lanes of lane-13          top_first_route.rst
top-10     buffer chains removed after the tree repair, shift repair,        top_first_route.rst
           routing against the routed lane-14
lane-16    RTL freeze, extraction scaled as sign-off reads it, ECO stage      rtl_freeze_pass.rst
top-11     RTL freeze, outline for 52%, SRAMs on the register tree           rtl_freeze_pass.rst
lane-17    memories mapped to registers first, two ECO rounds                eco_rounds.rst
top-12     around lane-17: chain removal, test_mode buffering and buffers    eco_rounds.rst
           for weak gates in two ECO rounds
top-12f    top-12's netlist with an exclusive fitter fence (trial)            fitter_fence.rst
lane-18    unread header peak fields removed, SPEF for each corner            per_corner_parasitics.rst
top-13     fitter paths split in the RTL, MARKERS_NO_SHOT per marker,        fitter_path_split.rst,
           SPEF for each corner, around lane-18                              per_corner_parasitics.rst
top-14     top-13 with a third ECO round that buffers weak drivers before    fitter_path_split.rst
           its setup repair
top-15t    top-14 with 0.25 ns tighter core-clock input budgets in the       per_corner_parasitics.rst
           third ECO round (trial, not kept)
top-16     report FIFO level kept with registered neighbours (F4), top       top17_closure.rst
           rebuilt from synthesis around lane-18
top-17     top-16 from 6_3_eco_2, its last ECO round without size-1 and      top17_closure.rst
           size-2 buffers
top-18t    top-17 with no ``sg13g2_buf_1`` in any repair of the top          top17_closure.rst
           (trial, not kept)
top-19     the fitter's multiplier operands registered (F5), around          top20_closure.rst
           lane-18
top-20     the report FIFO's pop-lagged count (F6)                           top20_closure.rst
lane-19    spare cells, the kit's Liberty at sign-off                        groute_chains.rst
top-21     ID register, spare cells, rebuffer chains removed at global       groute_chains.rst
           route, keep-out open in the LEF, around lane-19
lane-20    clock gates on the lane's enable-loaded registers                 power_1_3.rst
lane-21t   release 1.2 RTL, clock-tree leaves of size 2 without dummy        power_1_3.rst
           loads, routed rows, chain removal (trial, rows not kept)
lane-22t   lane-21t with wire estimates for each corner (trial)              power_1_3.rst
top-22t    release 1.2 RTL with the flow of lane-22t, around it (trial)      power_1_3.rst
top-23t    clock gates on the top's registers, to the tree stage (trial,     power_1_3.rst
           not kept)
lane-23    lane-20's RTL with the flow of lane-22t                           power_1_3.rst
top-24     release 1.2's top RTL around lane-23                              power_1_3.rst
top-25     top-24 with six buffers ahead of the top's clock root             power_1_3.rst
lane-24t   the lane's clock gates and SRAMs on its register tree, leaves      lane_tree_gates.rst
           sized by slew, spare flip-flops on the core clock (trial, to the
           shift stage)
lane-24    the flow of lane-24t, routed                                      power_1_4.rst
top-26b    clock gates at the top, joined to the register tree, with the     power_1_4.rst
           derived clock delay, around lane-24 (not kept)
top-28     top-26b with a last ECO round that clocks early capture           power_1_4.rst
           registers later (not kept)
top-27     release 1.3's top RTL with the flow of top-26b                    power_1_4.rst
lane-25t1  pointer buffers for the threshold's lines and the capture         power_1_5.rst
           history, oldest entry read at the pointer (trial, to global
           route)
lane-25t2  the oldest entry read a write ahead into a register; the          power_1_5.rst
           placer's Gray region pass diverged (trial, to the tree)
lane-25t3  the Gray regions out of global placement; registers moved onto    power_1_5.rst
           the gate tree's leaves (trial, to global route)
lane-25t4  lane-25 with weak drivers buffered on failing paths only (its     power_1_5.rst
           first ECO, not kept)
lane-25    the lane's tree keeps registers off the gate tree, weak drivers   power_1_5.rst
           buffered below the ECO's setup margin, routed
top-29     release 1.4's top RTL and flow around lane-25                     power_1_5.rst
lane-26    lane-25 with clock nets over eight loads split; its ECO's         power_1_5.rst
           setup repair runs again on placement estimates after RSZ-0074
top-30t    release 1.4's top around lane-26, last ECO round as before        power_1_5.rst
           (-0.045 ns, not kept)
top-30     top-30t with weak drivers of size 2 buffered in the last ECO      release_1_5.rst
           round, the release build
top-31a    the first pairing rule and channels of seven rows; global route   release_1_6.rst
           crashed removing rebuffer chains, then -0.152 ns; stopped
top-31b    the pairing rule with debts of empty entries; global route        release_1_6.rst
           -0.173 ns; stopped for the next change of the rule
top-31c    the pairing rule with settle; global route -0.191 ns; stopped     release_1_6.rst
           for the next change of the rule
top-31     the pairing rule with held debts; sign-off failed its crossing    release_1_6.rst
           check on a scan chain that ended on a reset synchronizer
top-32     top-31 with the reset synchronizers' stages kept together in      release_1_6.rst
           the chains; its die one row too high (sign-off's goals failed)
top-33     top-32 with the floorplan's height rounded to whole rows with a   release_1_6.rst
           tolerance (787 rows), the release build
=========  ================================================================  ==============================

The Gray bus report and the clock-tree report, as ``make checks`` wrote
them, are ``gray_spread_report.txt`` and ``clock_tree_report.txt``, and the
clock trees' record is ``clock_trees_hierarchy.rst``. The worst setup and
hold paths of the sign-off runs are in ``lane18_paths.rst``,
``top14_paths.rst`` and ``top17_paths.rst``. The flow's bring-up faults are in ``flow_bring_up.rst``, the functional items
that got their tests after the freeze in ``functional_items.rst``, the
lane-clock run in ``lane_clock_run.rst``, and the floorplan
check's failure on a bad input in ``floorplan_check.rst``. The stricter
antenna check of the top's GDS is recorded in ``antenna_strict.rst``.
Release 1.2's power, by unit, clock domain and kind, is broken down in
``power_1_2.rst``. Release 1.3's cuts, each with its runs and figures, the
ideas that were tried and dropped, and the hold buffers before and after
the per-corner estimates are in ``power_1_3.rst``. The lane's gated clock
tree, its hold buffers and its slew against the routed figures are in
``lane_tree_gates.rst``. Release 1.4's power at the operating point, its
cuts and the attempts that were dropped are in ``power_1_4.rst``, and its
clean-clone build and sign-off in ``release_1_4.rst``.
