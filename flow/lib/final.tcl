# final database and DEF, then timing on extracted parasitics
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/parasitics.tcl

set ::partition_views routed
load_stage 6_3_eco
set ::clock_tree_built 1
read_constraints $func_sdc
global_connect

# The database and the DEF are written ahead of extraction, because extract_parasitics drops the router's
# patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# extraction
write_corner_spefs $block_dir/final {slow typ fast}
read_spef -corner slow $block_dir/final_slow.spef
read_spef -corner fast $block_dir/final_fast.spef

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_clock_latency -scenes slow -include_internal_latency

set channel [open $block_dir/6_3_eco.figures]
set route_figures [read $channel]
close $channel
write_figures final [dict filter $route_figures key overflow drc antennas]
