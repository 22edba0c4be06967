# lrx_top power grid: Metal1 rails and TopMetal1 straps in the top's region, TopMetal2 over the whole die,
# Metal5 straps across the SRAMs, and the lanes joined from TopMetal2

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# cells
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs lying flat, whose supply pins run north to south on Metal4
define_pdn_grid -name sram -macro -cells $sram_macros -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Upright SRAMs, whose supply pins run east to west on Metal4, so that TopMetal1 straps cross them.
define_pdn_grid -name sram_upright -macro -cells $sram_macros -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 2.2 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

# lanes, whose supply pins are their TopMetal1 straps
define_pdn_grid -name lanes -macro -cells $partitions -halo 0.0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
