# netlist and placement parasitics of one level's database with clock trees, for the flat checks before routing

set corner $::env(CORNER)
set level $::env(LEVEL)
set out_dir $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
}
if {$level eq "lrx_top"} {
    read_liberty $out_dir/lrx_lane_$corner.lib
}
read_db $out_dir/$level.odb

suppress_message STA 1010
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement -spef_file $out_dir/$level.$corner.spef
write_verilog $out_dir/$level.v
