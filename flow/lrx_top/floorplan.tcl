# lrx_top outline, lanes, SRAMs, keep-out and pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

# Outline: a 20 um strip for the port buffers, the lane column, a 30 um gap for the clock trunk and the top
# column, with a strip below the lowest lane. Column and strip are sized from the routed areas so that
# utilization comes to 52% at about 1.3:1 (Floorplan and clocking, Top, Outline). Heights are whole rows
# (3.78 um) and widths whole sites (0.48 um). The channels between the lanes are seven rows, inside the
# 30 um limit.
set lane_master [[ord::get_db] findMaster lrx_lane]
set lane_width [expr {[$lane_master getWidth] / double($units)}]
set lane_height [expr {[$lane_master getHeight] / double($units)}]
set strip 20.16
set channel 30.24
set lane_channel 26.46
set column 824.64
set margin 7.56
set south 98.28
set top_width [expr {$strip + $lane_width + $channel + $column}]
set top_height [expr {4 * $lane_height + 3 * $lane_channel + 2 * $margin + $south}]
set top_width [expr {ceil($top_width / 0.48) * 0.48}]
# The height is a sum of whole rows, and in floating point it can come out a hair above them: the tolerance
# keeps ceil from adding a row. The width keeps the one extra site that its sum rounds to (Floorplan and
# clocking, Top, Outline).
set top_height [expr {ceil($top_height / 3.78 - 1e-6) * 3.78}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $top_width $top_height] \
    -core_area [list 0.96 3.78 [expr {$top_width - 0.96}] [expr {$top_height - 3.78}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# lanes on the west edge in PHY order, lane 0 northmost, all in N
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrx_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
set lane_y [expr {$top_height - $margin - $lane_height}]
foreach lane $lanes {
    place_macro -macro_name $lane -location [list $strip $lane_y] -orientation R0 -exact
    set lane_y [expr {$lane_y - $lane_height - $lane_channel}]
}
set column_x [expr {$strip + $lane_width + $channel}]
set core_right [expr {$top_width - 0.96}]

# keep-out for the temperature sensor and process monitor at the northeast corner
set keepout 400.0
set kx0 [expr {$top_width - $keepout}]
set ky0 [expr {$top_height - $keepout}]
set kx1 $top_width
set ky1 $top_height
odb::dbBlockage_create $block [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}

# Rows stop 10 um short of the keep-out, so that every rail meets a strap outside it.
set keepout_halo 10.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu [expr {$ky0 - $keepout_halo}]] || [$box xMax] <= [dbu [expr {$kx0 - $keepout_halo}]]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([dbu [expr {$kx0 - $keepout_halo}]] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# Report FIFO SRAMs flush east and turned upright, side by side with their pins facing a 60 um channel that
# holds the FIFO logic. Lying flat, the pair would span 703 of the column's 825 um and wall off Metal2 to
# Metal4 between the fitter and the south lanes. The report pins sit on the east edge just above the pair.
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set fifo_srams [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_width [expr {[$fifo_master getHeight] / double($units)}]
set fifo_height [expr {[$fifo_master getWidth] / double($units)}]
set fifo_channel 60.0
set fifo_bottom 300.0
set fifo_east_x [expr {floor(($core_right - $fifo_width) / 0.48) * 0.48}]
set fifo_west_x [expr {floor(($fifo_east_x - $fifo_channel - $fifo_width) / 0.48) * 0.48}]
foreach name $fifo_srams x [list $fifo_west_x $fifo_east_x] orient {R90 R270} {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $fifo_bottom] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}
set fifo_top [expr {$fifo_bottom + $fifo_height}]

# templates SRAM north, against the keep-out's west side, pins facing the deskew control and the fitter
set templates [lindex [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
set templates_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set templates_x [expr {floor(($kx0 - 10 - [$templates_master getWidth] / double($units)) / 0.48) * 0.48}]
set templates_y [expr {floor(($ky0 - 10 - [$templates_master getHeight] / double($units)) / 3.78) * 3.78}]
place_macro -macro_name $templates -location [list $templates_x $templates_y] -orientation R0 -exact

cut_rows -halo_width_x 10 -halo_width_y 10

# lane PHY pins on the west edge, level with each lane's own pins
foreach lane $lanes {
    set inst [$block findInst $lane]
    set number [string index [regsub -all {[^0-9]} $lane {}] end]
    lassign [$inst getLocation] lane_x lane_y
    foreach mterm [[$inst getMaster] getMTerms] {
        set name [$mterm getName]
        if {![string match rx_* $name]} {
            continue
        }
        set box [[lindex [$mterm getMPins] 0] getBBox]
        set y [expr {($lane_y + ([$box yMin] + [$box yMax]) / 2) / double($units)}]
        regsub {^(rx_[a-z_]+)} $name "\\1$number" port
        place_pin -pin_name $port -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.4} -force_to_die_boundary
    }
}

# north: core clock and trigger just east of the lane column, then APB
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        lappend names [$bterm getName]
    }
    set found {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}
set x [expr {$column_x + 10}]
foreach port [ports_matching {core_clk core_rst_n shot_trig pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}] {
    place_pin -pin_name $port -layer Metal2 -location [list $x $top_height] -pin_size {0.4 1.0} -force_to_die_boundary
    set x [expr {$x + 1.92}]
}

# east: report stream just above the FIFO
set y [expr {$fifo_top + 12}]
foreach port [ports_matching {rpt_ready rpt_valid rpt_data*}] {
    place_pin -pin_name $port -layer Metal3 -location [list $top_width $y] -pin_size {1.0 0.4} -force_to_die_boundary
    set y [expr {$y + 0.84}]
}

# south: scan and test under the top column
set x [expr {$column_x + 10}]
foreach port [ports_matching {scan_en test_mode scan_in* scan_out*}] {
    place_pin -pin_name $port -layer Metal2 -location [list $x 0] -pin_size {0.4 1.0} -force_to_die_boundary
    set x [expr {$x + 1.92}]
}
