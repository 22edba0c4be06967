Runs
====

``runs.csv`` has one row for each stage of each run that decided something.
WNS and TNS are setup slack in ns at the slow corner (1.08 V, 125 C) with
5% derates, the setup uncertainty and ideal clocks. Hold is the worst hold
slack before any hold repair. Area is the level's own standard cells in um2,
fill and decap aside. Overflow and DRC count stay empty until a run is routed.

=======  ================================================================  ==========================
run      what changed                                                      record
=======  ================================================================  ==========================
lane-1   first placement of the lane's RTL at the plan's outline           lane_first_placement.rst
lane-2   tie cells in groups of eight                                      lane_first_placement.rst
lane-3   lane core 1,372.8 by 665.28 um                                    lane_first_placement.rst
lane-4   setup repair at placement by sizing only                          lane_first_placement.rst
lane-5   the lane's RTL with its abort bit in place, clean rebuild         none
lane-6   first clock trees, stock buffer list                              lane_first_clock_tree.rst
lane-7   clock trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8``              lane_first_clock_tree.rst
lane-8   the lane's RTL at 15,727 cells on the same outline                lane_outline_after_tree.rst
lane-9   lane core 1,410.24 by 687.96 um                                   lane_outline_after_tree.rst
lane-10  scan controls timed in the flow, global routing added             scan_controls.rst
top-1    first placement of the top's RTL                                  top_first_placement.rst
top-2    sizing only at placement, fitter's next RTL                       top_first_placement.rst
top-3    the fitter's RTL with its adder module, clean rebuild             none
top-4    the top's RTL at 22,466 cells, around the lanes of lane-9         lane_outline_after_tree.rst
top-5    first clock trees of the top, with its scripted trunk             top_first_clock_tree.rst
top-6    global routing with the report FIFO flat                          top_report_fifo_upright.rst
top-7    report FIFO SRAMs upright                                         top_report_fifo_upright.rst
=======  ================================================================  ==========================

The flow's bring-up faults are in ``flow_bring_up.rst``, and the floorplan
check's failure on a bad input in ``floorplan_check.rst``.
