# stage 6.1: global routing of the database with trees, for congestion and timing on routed estimates
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 5_cts
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 and Metal3 carry the cells' pin access, so they get the larger reserve.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.2
set congestion $block_dir/6_1_groute_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion

# The router writes the report only when congestion is left, one entry for each overflowing place.
set overflow 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
save_stage 6_1_groute [list overflow $overflow]
