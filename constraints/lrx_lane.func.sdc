# lrx_lane, functional mode

# clocks
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
create_clock -name rx_clk -period 8.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks rx_clk]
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

# PHY interface, against the rx_clk pin
set phy_inputs [get_ports {rx_data[*] rx_marker rx_valid}]
set_input_delay -clock rx_clk -max 3.5 $phy_inputs
set_input_delay -clock rx_clk -min -0.2 $phy_inputs

# PHY reset
# rx_rst_n is asserted asynchronously and released through the lane's own synchronizer, so only its delay is bounded, to one rx_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# The synchronizer takes care of the release, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports rx_rst_n]
# An input delay on its clock lets check_setup count the port as constrained, as at the top.
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]

# core interface: deskew, configuration, window readout, core reset
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n mark_release mark_drop cfg_* win_rd_req win_rd_addr[*] win_free}]
set_input_delay {*}$core_outside -max 4.2 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {mark_ready win_bank_ready win_count[*] win_rd_data[*] win_rd_valid stat_*}]
set_output_delay {*}$core_outside -max 4.2 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# scan chains, three on core_clk and two on rx_clk
set core_chains {0 1 2}
set rx_chains {3 4}
foreach chain $core_chains {
    set_input_delay {*}$core_outside -max 4.2 [get_ports scan_in[$chain]]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_outside -max 4.2 [get_ports scan_out[$chain]]
    set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[$chain]]
}
set rx_outside [at_mean_arrival rx_clk]
foreach chain $rx_chains {
    set_input_delay {*}$rx_outside -max 4.2 [get_ports scan_in[$chain]]
    set_input_delay {*}$rx_outside -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$rx_outside -max 4.2 [get_ports scan_out[$chain]]
    set_output_delay {*}$rx_outside -min 0.0 [get_ports scan_out[$chain]]
}

# crossings between rx_clk and core_clk
# Every path from rx_clk to core_clk ends in a two-flop synchronizer (write pointer, slip count, rx reset copy) or is an
# elastic buffer entry read under a synchronized pointer, so it is bounded to one core_clk period with no clock latency.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer and the core reset copy reach rx_clk only through two-flop synchronizers, so the bound is one rx_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
