# lrx_lane outline, macros, pins and regions

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Outline: a core of 2,938 sites by 182 rows. The margin keeps the outer rails inside the outline and
# off its edge, where pdngen would turn their ends into Metal1 supply pins.
set lane_width 1412.16
set lane_height 695.52
set margin_x 0.96
set margin_y 3.78
initialize_floorplan -site CoreSite -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $margin_x $margin_y [expr {$lane_width - $margin_x}] [expr {$lane_height - $margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# window SRAMs at the east end, flush north (N) and south (FS), pins facing the corridor between them
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
    error "expected two window SRAMs, found [llength $srams]"
}
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($units)}]
set sram_height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($units)}]
set sram_x [expr {$margin_x + floor(($lane_width - 2 * $margin_x - $sram_width) / 0.48) * 0.48}]
place_macro -macro_name [lindex $srams 0] -location [list $sram_x [expr {$lane_height - $margin_y - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_x $margin_y] -orientation MX -exact

# A 10 um halo keeps cells off the SRAM edges, where the pin access and the Metal5 straps need room.
set sram_halo 10
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PHY pins on the west edge, north to south, with rx_clk in the middle of its data
set phy_order {rx_rst_n rx_valid rx_marker}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend phy_order "rx_data\[$bit\]"
}
lappend phy_order rx_clk
for {set bit 20} {$bit < 40} {incr bit} {
    lappend phy_order "rx_data\[$bit\]"
}
set phy_pitch 3.36
set phy_top [expr {$lane_height / 2 + $phy_pitch * ([llength $phy_order] - 1) / 2}]
foreach pin $phy_order {
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $phy_top] -pin_size {1.0 0.4} -force_to_die_boundary
    set phy_top [expr {$phy_top - $phy_pitch}]
}

# core-side pins at mid-height of the east edge, grouped by interface, core_clk in the middle
set east_groups {
    {scan_en test_mode scan_in* scan_out*}
    {stat_*}
    {win_*}
    {core_clk core_rst_n}
    {mark_*}
    {cfg_*}
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]
set east_order {}
foreach group $east_groups {
    foreach pattern $group {
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $east_order} {
                lappend east_order $port
            }
        }
    }
}
set placed [expr {[llength $east_order] + [llength $phy_order]}]
if {$placed != [llength [$block getBTerms]]} {
    error "pins placed $placed, ports [llength [$block getBTerms]]"
}
set east_pitch 1.68
set east_top [expr {$lane_height / 2 + $east_pitch * ([llength $east_order] - 1) / 2}]
foreach pin $east_order {
    place_pin -pin_name $pin -layer Metal3 -location [list $lane_width $east_top] -pin_size {1.0 0.4} -force_to_die_boundary
    set east_top [expr {$east_top - $east_pitch}]
}

# Gray bus regions behind the PHY pins, 60 um square, one above the other
set region_size 60
set region_x 60
set region_y [expr {$lane_height / 2 + $region_size + 10}]
foreach {name pattern} $gray_groups {
    set members {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        lappend members $inst
        set source [[[$inst findITerm D] getNet] getFirstOutput]
        if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
            lappend members [$source getInst]
        }
    }
    if {[llength $members] == 0} {
        error "no synchronizer matches the Gray group $name"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($region_x * $units)}] [expr {round($region_y * $units)}] \
        [expr {round(($region_x + $region_size) * $units)}] [expr {round(($region_y + $region_size) * $units)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "Gray group $name: [llength $members] flops at ($region_x, $region_y)"
    set region_y [expr {$region_y - $region_size - 10}]
}
