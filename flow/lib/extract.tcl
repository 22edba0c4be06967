# parasitics of a routed stage, in a session of its own because extract_parasitics drops the router's patches
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/parasitics.tcl

set stage $::env(STAGE)
set ::partition_views routed
read_views $block_name {slow}
read_db $block_dir/$stage.odb

write_corner_spefs $block_dir/$stage {slow fast}
