# stage 2: floorplan and scan replacement
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/scan.tcl

read_views $block_name
read_verilog $block_dir/synth.v
link_design $block_name
read_constraints $func_sdc

source $flow_root/flow/$block_name/floorplan.tcl

# Scan flops go in before the power grid, because scan_replace fails on IHP once the grid is built.
scan_replace
connect_scan_enable

save_stage 2_floorplan
