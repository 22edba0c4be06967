# stage 6.2: fill and detailed routing
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/parasitics.tcl

set ::partition_views routed
load_stage 6_1_groute
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $block_dir/6_1_groute.figures]
set global_figures [read $channel]
close $channel
set overflow [dict get $global_figures overflow]
if {$overflow} {
    error "global routing left $overflow overflowing places"
}

# Fill goes in before the router, so that it routes around it.
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [route_and_repair_antennas $block_dir/6_2_route $fill_cells] markers antennas

save_routed_stage 6_2_route [list overflow $overflow drc $markers antennas $antennas]
