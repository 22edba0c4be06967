# lrx_top, scan shift mode

# One 25 MHz test clock drives every clock port, so all six clocks share a waveform and are timed together.
set lanes {0 1 2 3}
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
foreach lane $lanes {
    create_clock -name rx_clk$lane -period 40.0 [get_ports rx_clk$lane]
}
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

# tester interface, 8 ns each way against the clock of each port's domain
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]
set core_chains {0 1 2 3}
foreach lane $lanes {
    lappend core_chains [expr {5 + 5 * $lane}] [expr {6 + 5 * $lane}] [expr {7 + 5 * $lane}]
}
set core_inputs [get_ports {shot_trig rpt_ready}]
set core_outputs [get_ports {rpt_valid rpt_data[*]}]
foreach chain $core_chains {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 8.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[4]}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[4]}]
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
foreach lane $lanes {
    set rx_outside [at_mean_arrival rx_clk$lane]
    set rx_chains [list [expr {8 + 5 * $lane}] [expr {9 + 5 * $lane}]]
    foreach chain $rx_chains {
        set_input_delay {*}$rx_outside -max 8.0 [get_ports scan_in[$chain]]
        set_input_delay {*}$rx_outside -min 0.0 [get_ports scan_in[$chain]]
        set_output_delay {*}$rx_outside -max 8.0 [get_ports scan_out[$chain]]
        set_output_delay {*}$rx_outside -min 0.0 [get_ports scan_out[$chain]]
    }
    set phy_inputs [get_ports "rx_data$lane\[*\] rx_marker$lane rx_valid$lane"]
    set_input_delay {*}$rx_outside -max 8.0 $phy_inputs
    set_input_delay {*}$rx_outside -min 0.0 $phy_inputs
}

# asynchronous resets
foreach lane $lanes {
    # rx_rst_nN is asynchronous to every clock and keeps its functional bound of one rx_clk period.
    # The lane's view shows that pin as a register input, which check_setup counts only when the port has a clock too.
    set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rx_rst_n$lane]
    # The tester holds rx_rst_nN high through shift, so the asynchronous reset has no hold requirement.
    set_false_path -hold -from [get_ports rx_rst_n$lane]
}
# core_rst_n is asynchronous to every clock. With the synchronizers bypassed it drives the reset pins of the top's
# and the lanes' core flops as one net, which one core_clk period cannot cover across the die. The tester moves it
# only between test clock edges, so it is bounded to half a test clock period, here and on the whole path when the
# levels are timed flat. It reaches the lanes' reset pins, which check_setup counts only when the port has a clock too.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester holds core_rst_n high through shift, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous to every clock and keeps its functional bound of one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# The tester holds presetn high through shift, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports presetn]
# An input delay on its clock lets check_setup count the port as constrained, as for rx_rst_nN.
set_input_delay -clock pclk 0.0 [get_ports presetn]

# crossings between pclk and core_clk
# The scan flops check their D pins whatever scan_en is, so the crossings keep their functional bounds here too (huntite-lrx design review, B3).
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# A crossing's hold check would cost hundreds of hold buffers across the insertion difference and serves no transfer in shift.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Status, acknowledges and the core reset copy keep their functional bound of one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# A crossing's hold check would cost hundreds of hold buffers across the insertion difference and serves no transfer in shift.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
