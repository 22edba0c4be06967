# stage 5.2: setup repair in the shift mode
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

# With the synchronizers bypassed, each reset runs from its port through the whole reset tree within its
# shift-mode bound, a path that the functional constraints never time. Buffers are not removed here,
# because some of them repair functional hold, which this mode does not see.
read_views $block_name
read_db $block_dir/5_cts.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $flow_root/constraints/$block_name.shift.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end

repair_timing -setup -setup_margin 0.5 -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded
save_stage 5_2_shift
