# stage 4.1: global placement and scan stitching
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/scan.tcl

load_stage 3_grid
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -density $place_density -pad_left 1 -pad_right 1
stitch_chains $scan_chains $sync_first_stage $sync_second_stage
check_macros $macro_orientations
check_unconstrained
save_stage 4_1_global
