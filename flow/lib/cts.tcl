# stage 5: clock trees, then setup and hold repair against the built trees
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 4_place
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_root/flow/$block_name/clock.tcl

# The spare flops are on their leaves now, and repair leaves them alone from here on like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# The constraints are read again once the tree exists, so that port delays count from its mean arrival.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0

# repair_timing can string dozens of buffers in series on one path and then fail on it (60 on the fitter's
# issue path). Chains of three or more are removed, as at global routing, and sizing and pin swaps run again
# without buffering. Removing both buffers of a two-buffer chain left an 870 um fitter wire bare in run
# top-21 (0.183 pF, 2.34 ns of slew), so such chains stay, and electrical repair buffers any wire that a
# longer chain leaves bare.
set merged_nets [remove_rebuffer_chains]
if {$merged_nets ne {}} {
    detailed_placement
    estimate_parasitics -placement
    free_test_mode
    repair_design -slew_margin 20 -cap_margin 20
    hold_test_mode
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -skip_buffering
}
repair_timing -hold -hold_margin 0.03
detailed_placement
global_connect
check_placement -verbose
check_supplies

# Latency one corner at a time, because with both loaded the report takes its least from the fast corner.
estimate_parasitics -placement
report_clock_latency -scenes slow -include_internal_latency
report_clock_latency -scenes fast -include_internal_latency
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Each clock's mean arrival at the registers, in ns at the slow corner, for comparing the levels' trees.
set means {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend means ${name}_mean [mean_clock_arrival $name slow]
}
save_stage 5_cts $means
