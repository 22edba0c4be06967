# the receiver flat in sta: both levels' netlists and parasitics, one corner and one mode of the top's constraints

set corner $::env(CORNER)
set mode $::env(MODE)
set lanes {0 1 2 3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

sta::set_thread_count [expr {min(4, [info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4)}]
suppress_msg 1010

read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes lrx_top

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/lrx_top.$mode.sdc

# lane crossings
# The lanes' own constraints bound each rx_clk and core_clk crossing inside a lane to one destination period, with
# no hold check. The top's constraints see the lanes as views and leave these paths out, so they are repeated here.
foreach lane $lanes {
    set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
