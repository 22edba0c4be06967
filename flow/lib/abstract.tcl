# a level's abstract and timing view at one corner, from STAGE
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

# The view's constraints lack the driving cells, because write_timing_model would count them into every arc.
set channel [open $func_sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $block_dir/views.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel

# One corner a session, because with both loaded the fast view takes the slow clock-to-output. A routed
# level reads its partitions' routed views.
set corner $::env(CORNER)
if {$::env(STAGE) eq "final"} {
    set ::partition_views routed
}
read_views $block_name [list $corner]
read_db $block_dir/$::env(STAGE).odb
set_layer_parasitics

# Once the trees are built, the views carry their insertion, so the top can balance against it.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_constraints $view_sdc

# The routed block's views go to a folder of their own, so that the top's placement keeps reading those of
# the tree database and does not wait for the lane's routing.
if {$::env(STAGE) eq "final"} {
    set view_dir $block_dir/routed
    file mkdir $view_dir
    read_spef -corner $corner $block_dir/final_$corner.spef
} else {
    set view_dir $block_dir
    set_wire_parasitics
    estimate_parasitics -placement
}

write_timing_model -library_name ${block_name}_$corner $view_dir/${block_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef

    # a level's own changes to its abstract
    set level_abstract $flow_root/flow/$block_name/abstract.tcl
    if {[file exists $level_abstract]} {
        source $level_abstract
    }
}
