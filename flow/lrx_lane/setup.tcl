# lrx_lane settings shared by every stage

set block_name lrx_lane
set block_dir $flow_root/build/flow/lrx_lane
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist}
set partitions {}
set func_sdc $flow_root/constraints/lrx_lane.func.sdc

set_thread_count $::env(FLOW_THREADS)

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# scan: chains by clock port, in chain order
set scan_chains {
    core_clk {0 1 2}
    rx_clk {3 4}
}

# Gray-coded buses by their synchronizers. Each first stage is placed together with the flop that drives it.
set gray_groups {
    write_pointer *u_write_pointer_sync.sync_stage1_reg*
    read_pointer *u_read_pointer_sync.sync_stage1_reg*
    slip_count *u_slip_count_sync.sync_stage1_reg*
}

# Synchronizer stages by instance name, so that a first stage is always stitched right ahead of its second.
set sync_first_stage sync_stage1
set sync_second_stage sync_stage2

# placement
set place_density 0.62

# spare cells: one cluster at every point of a grid of this pitch (x, y in um) that falls in the rows
set spare_pitch {180 170}

# tie pairs kept through the flow, by the name of their lrx_tie_bit instance
set tie_pairs {}
set macro_orientations {RM_IHPSG13_1P_256x48_c2_bm_bist {R0 MX}}
