# stage 5: clock trees, then setup and hold repair against the built trees
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 4_place
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_root/flow/$block_name/clock.tcl
detailed_placement

# The constraints are read again once the tree exists, so that port delays count from its mean arrival.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0

# repair_timing can string dozens of buffers in series on one path and then fail on it (60 on the fitter's
# issue path). Chained buffers are removed, and sizing and pin swaps run again without buffering.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set terms [[[$inst findITerm X] getNet] getITerms]
    foreach iterm $terms {
        set load [$iterm getInst]
        if {[llength $terms] == 2 && $load ne $inst && [string match rebuffer* [$load getName]]} {
            lappend chained [$inst getName] [$load getName]
        }
    }
}
set chained [lsort -unique $chained]
puts "chained buffers: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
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
