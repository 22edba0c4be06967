# lrx_lane, scan shift mode

# One 25 MHz test clock drives both clock ports, so the two clocks share a waveform and are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds scan_en and test_mode at 1: the scan input is selected, the clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# tester interface, 8 ns each way
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]
set core_inputs [get_ports {mark_release mark_drop cfg_* win_rd_req win_rd_addr[*] win_free scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -max 8.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {mark_ready win_bank_ready win_count[*] win_rd_data[*] win_rd_valid stat_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set rx_inputs [get_ports {scan_in[3] scan_in[4]}]
set_input_delay {*}$rx_outside -max 8.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set_output_delay {*}$rx_outside -max 8.0 [get_ports {scan_out[3] scan_out[4]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[3] scan_out[4]}]
set phy_inputs [get_ports {rx_data[*] rx_marker rx_valid}]
set_input_delay {*}$rx_outside -max 8.0 $phy_inputs
set_input_delay {*}$rx_outside -min 0.0 $phy_inputs

# PHY reset
# rx_rst_n is asynchronous to every clock, and its delay is bounded to one functional rx_clk period as in the functional mode.
# With the synchronizers bypassed it reaches the core copy's first stage directly, whose D pin check_setup counts only
# when the port has a clock too.
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# The tester holds rx_rst_n high through shift, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports rx_rst_n]

# core reset
# With the reset pipeline bypassed, core_rst_n is the top's raw reset, asynchronous to every clock, and it drives
# the reset pins of both levels' core flops as one net. The lane's part is bounded to 8 ns, the longest bound
# that the lane's limits allow, and the top bounds the whole path.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester holds core_rst_n high through shift, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# crossings between rx_clk and core_clk
# The scan flops check their D pins whatever scan_en is, so the crossings keep their functional bounds here too (huntite-lrx design review, B3).
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# A crossing's hold check would cost hundreds of hold buffers across the insertion difference and serves no transfer in shift.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer and the core reset copy keep their functional bound of one rx_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# A crossing's hold check would cost hundreds of hold buffers across the insertion difference and serves no transfer in shift.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
