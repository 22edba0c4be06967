# floorplan and scan targets held against a placed database and the flow's settings

source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/scan.tcl

read_views $block_name {slow}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_db $block_dir/$::env(STAGE).odb
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set failures 0

proc verdict {ok item detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / $::units}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_index {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < 1} {
        set side west
    } elseif {$x > $::die_width - 1} {
        set side east
    } elseif {$y < 1} {
        set side south
    } elseif {$y > $::die_height - 1} {
        set side north
    } else {
        set side inside
    }
    return [list $side $x $y $layer]
}

# placed standard-cell area, fill and decap aside
proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $::units / $::units}]
    }
    return $area
}

proc macros_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The port that drives a net, through any buffers that repair put in it.
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The scan inputs and ports that a net reaches, through any buffers or delay cells that repair put in it.
proc chain_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
                lappend inputs $inst
            } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [$iterm isInputSignal]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return [list $inputs $ports]
}

# Every scan flop is in exactly one chain, each chain runs from its scan_in to its scan_out inside
# one clock domain, and a synchronizer's first stage is always followed by its second stage.
proc check_chains {} {
    global block scan_chains sync_first_stage sync_second_stage
    set flops [scan_flops]
    set plain 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dfr* [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            incr spares
        } else {
            incr plain
        }
    }
    verdict [expr {$plain == 0}] "scan: every flop replaced" "[llength $flops] scan flops, $plain plain, $spares spare flops apart"

    set loose 0
    foreach flop $flops {
        if {[driving_port [[$flop findITerm SCE] getNet]] ne "scan_en"} {
            incr loose
        }
    }
    verdict [expr {$loose == 0}] "scan: enable" "$loose flops not on scan_en"

    set gates 0
    set shut 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            incr gates
            if {[driving_port [[$inst findITerm SCE] getNet]] ni {test_mode scan_en}} {
                incr shut
            }
        }
    }
    verdict [expr {$shut == 0}] "scan: clock gates" "$gates gates, $shut without test_mode or scan_en on their test enable"

    set visited [dict create]
    set lengths {}
    foreach {clock numbers} $scan_chains {
        foreach number $numbers {
            set net [port_net "scan_in\[$number\]"]
            set chain {}
            set fault ""
            while {1} {
                lassign [chain_loads $net] next ports
                if {[llength $next] == 0} {
                    break
                }
                if {[llength $next] > 1} {
                    set fault "net [$net getName] feeds [llength $next] scan inputs"
                    break
                }
                set flop [lindex $next 0]
                if {[dict exists $visited [$flop getName]]} {
                    set fault "[$flop getName] is in two chains"
                    break
                }
                dict set visited [$flop getName] $number
                lappend chain $flop
                set net [[$flop findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set fault "[$flop getName] has no Q net"
                    break
                }
            }
            if {$fault eq "" && "scan_out\[$number\]" ni $ports} {
                set fault "does not end at scan_out\[$number\]"
            }
            set foreign 0
            foreach flop $chain {
                if {[clock_root $flop] ne $clock} {
                    incr foreign
                }
            }
            if {$fault eq "" && $foreign} {
                set fault "$foreign flops on another clock"
            }
            set broken 0
            foreach flop $chain successor [lrange $chain 1 end] {
                set name [$flop getName]
                foreach first_stage $sync_first_stage second_stage $sync_second_stage {
                    if {[string first $first_stage $name] >= 0} {
                        set partner [string map [list $first_stage $second_stage] $name]
                        if {$successor eq "" || [$successor getName] ne $partner} {
                            incr broken
                        }
                    }
                }
            }
            if {$fault eq "" && $broken} {
                set fault "$broken synchronizer first stages not followed by their second stage"
            }
            verdict [expr {$fault eq ""}] "scan: chain $number" "[llength $chain] flops on $clock $fault"
            dict lappend lengths $clock [llength $chain]
        }
    }
    set missing [expr {[llength $flops] - [dict size $visited]}]
    verdict [expr {$missing == 0}] "scan: all flops chained" "$missing scan flops in no chain"
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        verdict [expr {$spread <= 2}] "scan: balance on $clock" "chains of $counts flops"
    }
}

proc check_layers {signal_top supply_layer} {
    global block signal_layers
    set top_setting [lindex [split $signal_layers -] 1]
    verdict [expr {[layer_index $top_setting] <= [layer_index $signal_top]}] "layers: signal routing" \
        "flow routes signals up to $top_setting, limit $signal_top"
    set high {}
    set supply {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne $supply_layer} {
                        lappend supply "[$bterm getName]:$layer"
                    }
                } elseif {[layer_index $layer] > [layer_index $signal_top]} {
                    lappend high "[$bterm getName]:$layer"
                }
            }
        }
    }
    verdict [expr {[llength $high] == 0}] "layers: signal pins" "[llength $high] above $signal_top [lrange $high 0 3]"
    verdict [expr {[llength $supply] == 0}] "layers: supply pins" "on $supply_layer only [lrange [lsort -unique $supply] 0 3]"
}

# lane partition
proc check_lane {} {
    global block die_width die_height gray_groups units
    set srams [macros_of RM_IHPSG13_1P_256x48_*]
    set sram_area 0.0
    set halo_area 0.0
    set flush {}
    foreach sram $srams {
        lassign [box_microns [$sram getBBox]] x0 y0 x1 y1
        set sram_area [expr {$sram_area + ($x1 - $x0) * ($y1 - $y0)}]
        set halo_area [expr {$halo_area + ($x1 - $x0 + 10) * ($y1 - $y0 + 10) - ($x1 - $x0) * ($y1 - $y0)}]
        set east [expr {$die_width - $x1 < 2}]
        if {[$sram getOrient] eq "R0" && $die_height - $y1 < 4 && $east} {
            lappend flush north
        } elseif {[$sram getOrient] eq "MX" && $y0 < 4 && $east} {
            lappend flush south
        } else {
            lappend flush "[$sram getName]:[$sram getOrient]@$x0,$y0"
        }
    }
    verdict [expr {[lsort $flush] eq {north south}}] "macros: window SRAMs" "flush east, N north and FS south: $flush"

    set core [$block getCoreArea]
    set free [expr {[$core dx] * [$core dy] / $units / $units - $sram_area - $halo_area}]
    set density [expr {[cell_area] / $free}]
    verdict [expr {$density <= 0.60}] "utilization: cell density" [format "%.1f%% beside the SRAMs, at most 60%%" [expr {100 * $density}]]

    set corridor_low [expr {3.78 + 118.78}]
    set corridor_high [expr {$die_height - 3.78 - 118.78}]
    set phy_order {rx_rst_n rx_valid rx_marker}
    for {set bit 0} {$bit < 20} {incr bit} { lappend phy_order "rx_data\[$bit\]" }
    lappend phy_order rx_clk
    for {set bit 20} {$bit < 40} {incr bit} { lappend phy_order "rx_data\[$bit\]" }
    set misplaced {}
    set previous_y 1e9
    foreach pin $phy_order {
        lassign [pin_place $pin] side x y
        if {$side ne "west" || $y >= $previous_y} {
            lappend misplaced $pin
        }
        set previous_y $y
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $phy_order} {
            continue
        }
        lassign [pin_place $name] side x y
        if {$side ne "east" || $y < $corridor_low || $y > $corridor_high} {
            lappend misplaced $name
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "pins: sides and order" "PHY west in order, the rest east between the SRAMs: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

    foreach {name patterns} $gray_groups {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            verdict 0 "gray: $name" "no region"
            continue
        }
        set area [lindex [$region getBoundaries] 0]
        set outside 0
        set members 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                lassign [$inst getLocation] x y
                if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} {
                    incr outside
                }
            }
        }
        verdict [expr {$members > 0 && $outside == 0}] "gray: $name" "$members flops, $outside outside [box_microns $area]"
    }

    check_chains
    check_layers Metal5 TopMetal1
}

# top
proc check_top {} {
    global block die_width die_height units flow_root
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

    set keepout {}
    foreach blockage [$block getBlockages] {
        lassign [box_microns [$blockage getBBox]] x0 y0 x1 y1
        if {abs($x1 - $die_width) < 1 && abs($y1 - $die_height) < 1} {
            set keepout [list $x0 $y0 $x1 $y1]
        }
    }
    if {$keepout eq ""} {
        verdict 0 "keep-out: northeast" "no blockage at the northeast corner"
        return
    }
    lassign $keepout kx0 ky0 kx1 ky1
    verdict [expr {abs($kx1 - $kx0 - 400) < 1 && abs($ky1 - $ky0 - 400) < 1}] "keep-out: size" [format "%.1f x %.1f um" [expr {$kx1 - $kx0}] [expr {$ky1 - $ky0}]]
    set inside {}
    foreach inst [$block getInsts] {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $kx0 && $y1 > $ky0} {
            lappend inside [$inst getName]
        }
    }
    foreach row [$block getRows] {
        lassign [box_microns [$row getBBox]] x0 y0 x1 y1
        if {$x1 > $kx0 && $y1 > $ky0} {
            lappend inside [$row getName]
        }
    }
    verdict [expr {[llength $inside] == 0}] "keep-out: empty" "[llength $inside] cells or rows inside [lrange $inside 0 3]"

    # utilization: cells of every level and SRAMs over the core less the keep-out
    set lane_figures [open $flow_root/build/flow/lrx_lane/4_place.figures]
    set lane_cells [dict get [read $lane_figures] cell_area]
    close $lane_figures
    set lanes [macros_of lrx_lane]
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "lrx_lane"} {
            set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / $units / $units}]
        }
    }
    set lane_sram [expr {2 * 596.48 * 118.78}]
    set placed [expr {[cell_area] + $sram_area + [llength $lanes] * ($lane_cells + $lane_sram)}]
    set utilization [expr {$placed / ($core_area - 400.0 * 400.0)}]
    verdict [expr {$utilization >= 0.47 && $utilization <= 0.55}] "utilization: all levels" \
        [format "%.1f%% (%.0f um2 placed), 52%% planned, 47 to 55%% accepted before the tree" [expr {100 * $utilization}] $placed]

    # lanes stacked on the west edge in PHY order, lane 0 northmost, one orientation, channels of 30 um at most
    set faults {}
    set previous {}
    foreach lane $lanes {
        lassign [box_microns [$lane getBBox]] x0 y0 x1 y1
        if {[$lane getOrient] ne "R0" || $x0 > 25} {
            lappend faults "[$lane getName]:[$lane getOrient]@$x0"
        }
        if {$previous ne ""} {
            set gap [expr {[lindex $previous 1] - $y1}]
            if {$gap < 0 || $gap > 30.0} {
                lappend faults "[$lane getName]:channel $gap"
            }
        }
        set previous [list $y1 $y0]
    }
    verdict [expr {[llength $lanes] == 4 && [llength $faults] == 0}] "macros: lanes" "[llength $lanes] lanes, west, N, in order, channels at most 30 um [lrange $faults 0 3]"

    set fifo [macros_of RM_IHPSG13_2P_256x32_*]
    set placed {}
    foreach sram $fifo {
        lassign [box_microns [$sram getBBox]] x0 y0 x1 y1
        lappend placed [list $x0 [$sram getOrient] $x1]
    }
    set placed [lsort -real -index 0 $placed]
    lassign [lindex $placed 0] west_x0 west_orient west_x1
    lassign [lindex $placed 1] east_x0 east_orient east_x1
    set facing [expr {[llength $fifo] == 2 && $west_orient eq "R90" && $east_orient eq "R270"}]
    set flush [expr {[llength $fifo] == 2 && $die_width - $east_x1 < 2}]
    verdict [expr {$flush && $facing}] "macros: report FIFO" "upright, flush east, pins facing each other: [lsort -index 0 -real $placed]"
    set templates [macros_of RM_IHPSG13_1P_256x16_*]
    lassign [box_microns [[lindex $templates 0] getBBox]] x0 y0 x1 y1
    verdict [expr {[[lindex $templates 0] getOrient] eq "R0" && $y0 > $die_height / 2 && $x1 <= $kx0}] "macros: templates" "north, west of the keep-out, N"

    # pins: lanes west, level with each lane's own pin; clock, APB and trigger north; report east; test south
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_place $name] side x y
        if {[regexp {^rx_} $name]} {
            set want west
        } elseif {[regexp {^(core_clk|core_rst_n|shot_trig|pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)} $name]} {
            set want north
        } elseif {[regexp {^rpt_} $name]} {
            set want east
        } else {
            set want south
        }
        if {$side ne $want} {
            lappend misplaced "$name:$side"
        }
    }
    foreach lane $lanes {
        set number [string index [regsub -all {[^0-9]} [$lane getName] {}] end]
        lassign [$lane getLocation] lane_x lane_y
        foreach iterm [$lane getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match rx_* $pin]} {
                continue
            }
            regsub {^(rx_[a-z_]+)} $pin "\\1$number" port
            set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
            set lane_pin_y [expr {($lane_y + ([$box yMin] + [$box yMax]) / 2) / $units}]
            lassign [pin_place $port] side x y
            if {abs($y - $lane_pin_y) > 1} {
                lappend misplaced "$port:[format %.1f [expr {$y - $lane_pin_y}]]"
            }
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "pins: sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

    check_chains
    check_layers TopMetal1 TopMetal2
}

if {$block_name eq "lrx_lane"} {
    check_lane
} else {
    check_top
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
