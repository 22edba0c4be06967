# stage 4.1: global placement and scan stitching
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/scan.tcl

load_stage 3_grid
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement, with the Gray groups' regions taken away and made again afterwards. The placer spreads a
# region's cells in a pass of its own, and in lane-25 that pass diverged on the 12 read-pointer flops and took
# the whole lane back to an iteration at 68% overflow, so legalization moved cells by up to 600 um. A region
# left empty stops the placer, so each one goes until the placer is done. Legalization then puts each member
# into its region, from the region's middle.
set block [ord::get_db_block]
set grouped {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        dict set grouped [$group getName] [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$group getInsts]]
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

global_placement -density $place_density -pad_left 1 -pad_right 1

dict for {name saved} $grouped {
    lassign $saved region_name x_min y_min x_max y_max members
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    }
}
stitch_chains $scan_chains $sync_first_stage $sync_second_stage
check_macros $macro_orientations
check_unconstrained
save_stage 4_1_global
