# stage 6.2: fill and detailed routing
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

set ::partition_views routed
load_stage 6_1_groute
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $block_dir/6_1_groute.figures]
set global_figures [read $channel]
close $channel
set overflow [dict get $global_figures overflow]
if {$overflow} {
    error "global routing left $overflow overflowing places"
}

# Fill goes in before the router, so that it routes around it. Decap cells break Metal1 spacing (M1.b) on
# this kit, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report $block_dir/6_2_route_drc.rpt
set route_options [list -output_drc $drc_report -save_guide_updates -verbose 1]
detailed_route {*}$route_options

# Diodes need room, so the fill comes out while they go in, and the router runs again.
set antennas [check_antennas -report_file $block_dir/6_2_route_antennas.rpt]
set rounds 0
while {$antennas && $rounds < 3} {
    remove_fillers
    repair_antennas -iterations 3
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $block_dir/6_2_route_antennas.rpt]
    incr rounds
}

# The last report holds one entry for each marker left.
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $markers markers, $antennas antenna violations"

estimate_parasitics -placement
save_stage 6_2_route [list overflow $overflow drc $markers antennas $antennas]
