# lrx_top, functional mode

# clocks
set lanes {0 1 2 3}
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
foreach lane $lanes {
    create_clock -name rx_clk$lane -period 8.0 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -setup 0.24 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in this mode: scan_en selects the functional D input and test_mode keeps the reset synchronizers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY interfaces, 3.2 ns after each rx_clkN at its pin
foreach lane $lanes {
    set phy_inputs [get_ports "rx_data$lane\[*\] rx_marker$lane rx_valid$lane"]
    set_input_delay -clock rx_clk$lane -max 3.2 $phy_inputs
    set_input_delay -clock rx_clk$lane -min 0.0 $phy_inputs
}

# PHY resets
foreach lane $lanes {
    # rx_rst_nN goes straight to lane N, whose own synchronizer releases it, so only its delay is bounded, to one rx_clk period.
    # The lane's view shows that pin as a register input, which check_setup counts only when the port has a clock too.
    set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rx_rst_n$lane]
    # The lane's synchronizer takes care of the release, so the asynchronous reset has no hold requirement.
    set_false_path -hold -from [get_ports rx_rst_n$lane]
}

# core reset
# core_rst_n is asserted asynchronously and released through the top's synchronizer, so its delay is bounded to one core_clk period.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes care of the release, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# An input delay on its clock lets check_setup count the port as constrained, as for rx_rst_nN.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]

# shot trigger and report stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.9 [get_ports shot_trig]
set_input_delay {*}$core_outside -min 0.0 [get_ports shot_trig]
set_input_delay {*}$core_outside -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 3.6 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# APB reset
# presetn is asserted asynchronously and released through the pclk synchronizer, so its delay is bounded to one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes care of the release, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports presetn]
# An input delay on its clock lets check_setup count the port as constrained, as for rx_rst_nN.
set_input_delay -clock pclk 0.0 [get_ports presetn]

# scan chains: 0 to 3 on core_clk and 4 on pclk at the top, then five for each lane (three on core_clk, two on its rx_clk)
# The scan pins sit on the south edge, up to 2.5 mm from a lane's test pins, and carry nothing in this mode, so their budget is 1 ns.
set core_chains {0 1 2 3}
foreach lane $lanes {
    lappend core_chains [expr {5 + 5 * $lane}] [expr {6 + 5 * $lane}] [expr {7 + 5 * $lane}]
}
foreach chain $core_chains {
    set_input_delay {*}$core_outside -max 1.0 [get_ports scan_in[$chain]]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out[$chain]]
    set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$apb_outside -max 1.0 [get_ports scan_in[4]]
set_input_delay {*}$apb_outside -min 0.0 [get_ports scan_in[4]]
set_output_delay {*}$apb_outside -max 1.0 [get_ports scan_out[4]]
set_output_delay {*}$apb_outside -min 0.0 [get_ports scan_out[4]]
foreach lane $lanes {
    set rx_outside [at_mean_arrival rx_clk$lane]
    foreach chain [list [expr {8 + 5 * $lane}] [expr {9 + 5 * $lane}]] {
        set_input_delay {*}$rx_outside -max 1.0 [get_ports scan_in[$chain]]
        set_input_delay {*}$rx_outside -min 0.0 [get_ports scan_in[$chain]]
        set_output_delay {*}$rx_outside -max 1.0 [get_ports scan_out[$chain]]
        set_output_delay {*}$rx_outside -min 0.0 [get_ports scan_out[$chain]]
    }
}

# crossings between pclk and core_clk
# Configuration and template writes reach core_clk through the request and acknowledge handshake, whose request is synchronized
# and whose data is held until the acknowledge, so every path is bounded to one core_clk period with no clock latency.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Status, acknowledges and the core reset copy reach pclk through synchronizers or held data, bounded to one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
