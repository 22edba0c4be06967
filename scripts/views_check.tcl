# read-back of one level's hand-off views, as OpenROAD (abstract) or OpenSTA (timing) would read them

set level $::env(LEVEL)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set faults 0

if {$::env(PART) eq "abstract"} {

    # LEF and Liberty in OpenROAD
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $views/$level/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        puts "fault: $level.lef has no macro $level"
        exit 1
    }
    set signals {}
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
        } else {
            lappend signals [$term getName]
        }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "lef %s macro %s %.2f x %.2f um, %d signal pins, supplies %s" $level.lef $level \
        [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
        [llength $signals] [join [lsort $supplies] ,]]

    # Every LEF signal pin must be a Liberty pin at every corner, and every Liberty pin a LEF pin or a bus of them.
    foreach corner {slow typ fast} {
        read_liberty $views/$level/${level}_$corner.lib
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {$cell eq ""} {
            puts "fault: ${level}_$corner.lib has no cell $level"
            incr faults
            continue
        }
        set liberty_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
        set missing {}
        foreach name $signals {
            if {$name ni $liberty_pins} {
                lappend missing $name
            }
        }
        set extra {}
        foreach name $liberty_pins {
            if {$name ni $signals && $name ni $supplies && [lsearch -glob $signals "$name\\\[*"] < 0} {
                lappend extra $name
            }
        }
        if {[llength $missing] || [llength $extra]} {
            puts "fault: ${level}_$corner.lib and $level.lef differ: not in Liberty {$missing}, not in LEF {$extra}"
            incr faults
        }
        puts "liberty ${level}_$corner.lib cell $level, [llength $liberty_pins] pins and buses"
    }

} elseif {$::env(PART) eq "parent"} {

    # A scratch parent: the die 100 um larger than the block on every side, the block placed as a macro, and
    # a sensor block of our own on the specification's 400 um keep-out at the block's northeast corner.
    set work $::env(WORK)
    set side 400
    set margin 100
    set sensor_lef $work/keepout_sensor.lef
    set channel [open $sensor_lef w]
    puts $channel "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO keepout_sensor
  CLASS BLOCK ;
  FOREIGN keepout_sensor 0 0 ;
  SIZE $side BY $side ;
  PIN sense
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT [expr {$side / 2 - 0.2}] [expr {$side / 2 - 0.2}] [expr {$side / 2 + 0.2}] [expr {$side / 2 + 0.2}] ;
    END
  END sense
  OBS
    LAYER Metal1 ;
      RECT 0 0 $side $side ;
    LAYER Metal2 ;
      RECT 0 0 $side $side ;
    LAYER Metal3 ;
      RECT 0 0 $side $side ;
  END
END keepout_sensor
END LIBRARY"
    close $channel
    set parent_netlist $work/keepout_parent.v
    set channel [open $parent_netlist w]
    puts $channel "module keepout_parent (sense);
  output sense;
  $level u_block ();
  keepout_sensor u_sensor (.sense(sense));
endmodule"
    close $channel

    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $views/$level/$level.lef
    read_lef $sensor_lef
    read_verilog $parent_netlist
    link_design keepout_parent

    set master [[ord::get_db] findMaster $level]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

    set block [ord::get_db_block]
    set block_inst [$block findInst u_block]
    $block_inst setLocation [expr {$margin * $units}] [expr {$margin * $units}]
    $block_inst setPlacementStatus FIRM
    set sensor [$block findInst u_sensor]
    $sensor setLocation [expr {$margin * $units + [$master getWidth] - $side * $units}] \
        [expr {$margin * $units + [$master getHeight] - $side * $units}]
    $sensor setPlacementStatus FIRM
    set square [$sensor getBBox]
    place_pin -pin_name sense -layer Metal4 -location [list [expr {$margin + $width - $side / 2}] [expr {$height + 2 * $margin}]] \
        -pin_size {0.4 1.0} -force_to_die_boundary
    puts [format "parent die %.2f x %.2f um, %s at (%d, %d) um, sensor %d um square at (%.2f, %.2f) um" \
        [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $level $margin $margin $side \
        [expr {[$square xMin] / double($units)}] [expr {[$square yMin] / double($units)}]]

    # The detailed placer's check judges cells against blocks, not two blocks against each other.
    if {[catch {check_placement -verbose} message]} {
        puts "fault: check_placement: $message"
        incr faults
    } else {
        puts "parent check_placement: clean"
    }

    # Outlines: the OVERLAP shapes where a LEF has them, which the placer reads for a rectilinear block,
    # otherwise the bounding box. The block's outline must leave the sensor's square free.
    set outline_boxes {}
    foreach inst [list $block_inst $sensor] {
        lassign [$inst getLocation] x y
        set boxes {}
        foreach box [[$inst getMaster] getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
        if {$boxes eq {}} {
            set box [$inst getBBox]
            set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        lappend outline_boxes $boxes
    }
    set overlap 0.0
    foreach first [lindex $outline_boxes 0] {
        lassign $first ax0 ay0 ax1 ay1
        foreach second [lindex $outline_boxes 1] {
            lassign $second bx0 by0 bx1 by1
            set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$dx > 0 && $dy > 0} {
                set overlap [expr {$overlap + double($dx) * $dy / $units / $units}]
            }
        }
    }
    if {$overlap > 0} {
        puts [format "fault: the outlines of %s and the sensor overlap over %.0f um2" $level $overlap]
        incr faults
    } else {
        puts "parent outlines: $level and the sensor apart"
    }

    # No pin or obstruction of the block may reach into the square, on any layer.
    lassign [$block_inst getLocation] x y
    set shapes {}
    foreach box [$master getObstructions] {
        lappend shapes $box
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            lappend shapes {*}[$pin getGeometry]
        }
    }
    set inside {}
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] eq "OVERLAP"} {
            continue
        }
        if {$x + [$box xMax] > [$square xMin] && $x + [$box xMin] < [$square xMax]
                && $y + [$box yMax] > [$square yMin] && $y + [$box yMin] < [$square yMax]} {
            dict incr inside [$layer getName]
        }
    }
    if {[dict size $inside]} {
        dict for {layer count} $inside {
            puts "fault: $level has $count shapes on $layer in the sensor's square"
        }
        incr faults
    } else {
        puts "parent shapes: no pin or obstruction of $level in the sensor's square"
    }

    # The sensor's pin sits mid-square under Metal4 and above, so it routes out only over an open square.
    set_routing_layers -signal Metal2-TopMetal1
    if {[catch {global_route -verbose} message]} {
        puts "fault: global route from the sensor: $message"
        incr faults
    } else {
        puts "parent global route: the sensor's net routed without overflow"
    }

} else {

    # netlist, SPEF and SDC in OpenSTA
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
    foreach macro $srams {
        read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
    }
    if {$level eq "lrx_top"} {
        read_liberty $views/lrx_lane/lrx_lane_$corner.lib
    }
    read_verilog $views/$level/$level.v
    link_design $level
    read_spef $::env(SPEF)

    # The SDC must hold constraints only, so that a parent without the sign-off command's files can read it.
    # One that still sources a file or runs Tcl of its own is not read at all.
    set sdc $views/$level/${level}_$corner.$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set constraints {
        current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
        set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
        set_data_check set_disable_timing set_driving_cell set_false_path set_ideal_network set_input_delay
        set_input_transition set_load set_logic_one set_logic_zero set_max_capacitance set_max_delay
        set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
        set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate set_units
    }
    set others {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command] || [string index $line end] eq "\\"} {
            continue
        }
        if {[regexp {^\s*([^\s#]\S*)} $command -> word] && $word ni $constraints} {
            lappend others $word
        }
        set command ""
    }
    set others [lsort -unique $others]
    if {[llength $others]} {
        puts "fault: [file tail $sdc] has commands other than constraints: [join $others {, }]"
        incr faults
    }
    if {[string first /opt/signoff $text] >= 0} {
        puts "fault: [file tail $sdc] names /opt/signoff"
        incr faults
    }
    if {$faults} {
        puts "views $level: $faults faults, [file tail $sdc] not read"
        exit 1
    }

    sta::redirect_string_begin
    read_sdc $sdc
    set sdc_log [sta::redirect_string_end]
    puts -nonewline $sdc_log
    if {[regexp -line {^(Warning|Error)} $sdc_log]} {
        puts "fault: [file tail $sdc] read with warnings"
        incr faults
    }
    if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
        puts "fault: [file tail $sdc] loaded the sign-off command's at_mean_arrival"
        incr faults
    }

    # check_setup must print nothing: every endpoint constrained, every register clocked, every input delayed.
    # The spare flops (spare_N_flop) hang on leaves of the core clock tree, so each one's clock pin must carry
    # core_clk and nothing else.
    sta::redirect_string_begin
    check_setup -verbose
    set setup_report [sta::redirect_string_end]
    puts -nonewline $setup_report
    if {[string trim $setup_report] eq ""} {
        puts "check_setup [file tail $sdc]: clean"
    } else {
        foreach line [split [string trim $setup_report] \n] {
            puts "fault: check_setup [file tail $sdc]: [string trim $line]"
        }
        incr faults
    }
    set spare_clocks 0
    foreach pin [get_pins -quiet spare_*_flop/CLK] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clocks ne "core_clk"} {
            puts "fault: [get_full_name $pin] is clocked by {$clocks}, not core_clk"
            incr faults
        } else {
            incr spare_clocks
        }
    }
    puts "spare flops on core_clk: $spare_clocks"

    report_checks -path_delay max -group_path_count 1
    report_checks -path_delay min -group_path_count 1
    puts [format "timing %s %s %s: setup %.3f ns, hold %.3f ns" $level $mode $corner \
        [worst_slack -max] [worst_slack -min]]

    # Drivers without loads (dummy clock loads, unused SRAM outputs and inputs) have nothing to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated_report [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $unannotated_report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            puts "fault: no parasitics on [get_full_name $net]"
            incr unannotated
        }
    }
    if {$unannotated} {
        incr faults
    }
    puts "netlist $level.v: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
    puts "spef [file tail $::env(SPEF)]: loaded nets without parasitics $unannotated"
    puts "sdc [file tail $sdc]: [llength [all_clocks]] clocks"
}

puts "views $level: $faults faults"
if {$faults} {
    exit 1
}
