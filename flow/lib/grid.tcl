# stage 3: power grid
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 2_floorplan

source $flow_root/flow/$block_name/grid.tcl

check_supplies -floorplanning

save_stage 3_grid
