# lrx_top settings shared by every stage

set block_name lrx_top
set block_dir $flow_root/build/flow/lrx_top
set sram_macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions {lrx_lane}
set func_sdc $flow_root/constraints/lrx_top.func.sdc

set_thread_count $::env(FLOW_THREADS)

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1

# scan: the top's own chains by clock port; scan_in and scan_out 5 to 24 go straight to the lanes
set scan_chains {
    core_clk {0 1 2 3}
    pclk {4}
}

set gray_groups {}

# Synchronizer stages by instance name, so that a first stage is always stitched right ahead of its second.
# The reset synchronizers' stages are paired too: top-31's chain 3 ended on the core reset's first stage,
# which the crossing check fails.
set sync_first_stage [list sync_stage1 {reset_stage_reg\[0\]}]
set sync_second_stage [list sync_stage2 {reset_stage_reg\[1\]}]

# placement
set place_density 0.55

# spare cells: one cluster at every point of a grid of this pitch (x, y in um) that falls in the rows
set spare_pitch {240 240}

# tie pairs kept through the flow, by the name of their lrx_tie_bit instance
set tie_pairs {u_apb_regs.g_revision*.u_bit}
set macro_orientations {
    lrx_lane {R0}
    RM_IHPSG13_2P_256x32_c2_bm_bist {R90 R270}
    RM_IHPSG13_1P_256x16_c2_bm_bist {R0}
}
