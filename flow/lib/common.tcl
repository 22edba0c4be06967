# procs shared by every stage

set flow_root [file normalize [file dirname [info script]]/../..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc read_views {block {corners {slow fast}}} {
    global flow_root kit
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $::sram_macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    # Stages up to the clock trees read a partition's views from its tree database, and the routing stages
    # set partition_views to read those of the routed partition.
    set views {}
    foreach partition $::partitions {
        set folder $flow_root/build/flow/$partition
        if {[info exists ::partition_views]} {
            append folder /$::partition_views
        }
        dict set views $partition $folder
        read_lef $folder/$partition.lef
    }

    # The slow corner times setup. The fast corner is read as well so that repair sees hold there too.
    define_corners {*}$corners
    set ::view_corners $corners
    set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
    set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    foreach corner $corners {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
        foreach macro $::sram_macros {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
        }
        dict for {partition folder} $views {
            read_liberty -corner $corner $folder/${partition}_$corner.lib
        }
    }
}

# Reads a mode's constraints and stops on any object that they name and the design lacks.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $log]
    if {$missing} {
        error "$sdc names $missing objects that the design does not have"
    }
}

# The technology LEF gives about half the wire capacitance that extraction with the kit's rules finds, so
# the estimates take per-layer values correlated against that extraction, from the IHP platform of the
# OpenROAD flow scripts. Metal1's is near zero there, because the cells' own pins carry it.
proc set_layer_parasitics {} {
    set layers {
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    }

    # Sign-off scales the extracted capacitance by corner (see write_extracted_spef), so each loaded corner
    # gets its own factor. Hold repair at the fast corner otherwise sized its buffers for the slow corner's
    # loads. The database keeps the slow corner's values, which set_wire_rc takes when it names no corner.
    set scales {slow 1.12 typ 1.0 fast 0.88}
    foreach corner [list {} {*}$::view_corners] {
        if {$corner eq ""} {
            set scale 1.12
            set only {}
        } else {
            set scale [dict get $scales $corner]
            set only [list -corner $corner]
        }
        set_layer_rc {*}$only -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
        foreach {layer resistance capacitance} $layers {
            set_layer_rc {*}$only -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
        }
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-3
    }
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
}

# Placement estimates put signal wires on Metal3 and clock wires on Metal5, with each corner's capacitance.
proc set_wire_parasitics {} {
    foreach corner $::view_corners {
        set_wire_rc -corner $corner -signal -layer Metal3
        set_wire_rc -corner $corner -clock -layer Metal5
    }
}

proc load_stage {stage {corners {slow fast}}} {
    global block_dir block_name
    read_views $block_name $corners
    read_db $block_dir/$stage.odb
    set_layer_parasitics
    read_constraints $::func_sdc
    free_scan_controls
}

# The modes hold scan_en by case analysis, which leaves its net of about 5,000 loads unbuffered. The flow
# times it as an ordinary input of the core clock instead, so that repair builds its tree and the shift
# paths get hold repair. test_mode stays held at 0, because its few loads need no tree and, free, it
# would time the reset bypass against the functional port budgets, as no mode does.
proc free_scan_controls {} {
    set enable [get_ports scan_en]
    unset_case_analysis $enable
    set_input_delay -clock [get_clocks core_clk] 0.0 $enable
}

# The modes hold test_mode by case analysis, under which its net has no slew, so buffer_ports and
# repair_design left it unbuffered: in top-11 its eleven loads across the die read 3.4 ns of slew at
# sign-off, against a limit of 2.5. Electrical repair runs with it free, and timing with it held again.
proc free_test_mode {} {
    set port [get_ports -quiet test_mode]
    if {$port ne ""} {
        unset_case_analysis $port
    }
}

proc hold_test_mode {} {
    set port [get_ports -quiet test_mode]
    if {$port ne ""} {
        set_case_analysis 0 $port
    }
}

# Macros lie inside the core, on the manufacturing grid, fixed, in their planned orientation, and apart.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set faults 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "illegal macro $name: outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "illegal macro $name: off the manufacturing grid"
            incr faults
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "illegal macro $name: not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        set planned [dict get $orientations [[$inst getMaster] getName]]
        if {[$inst getOrient] ni $planned} {
            puts "illegal macro $name: orientation [$inst getOrient], planned $planned"
            incr faults
        }
        foreach {other area} $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "illegal macro $name: overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $edges
    }
    if {$faults} {
        error "$faults macro faults"
    }
}

proc check_supplies {args} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
    check_power_grid -net VDD {*}$args
    check_power_grid -net VSS {*}$args
}

proc check_unconstrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {[string trim $report] ne ""} {
        error "the constraints leave endpoints unconstrained or clocks missing"
    }
}

# A stage ends by saving its database and one row of figures for the runs table, whose area is that of
# the level's own standard cells.
proc save_stage {stage {extra {}}} {
    global block_dir
    write_db $block_dir/$stage.odb
    write_figures $stage $extra
}

proc write_figures {stage {extra {}}} {
    global block_dir
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    set overflow [expr {[dict exists $extra overflow] ? [dict get $extra overflow] : ""}]
    set drc [expr {[dict exists $extra drc] ? [dict get $extra drc] : ""}]
    set row [format "%s,%s,%.3f,%.3f,%.3f,%s,%s,%.0f" [$block getName] $stage $wns $tns $hold $overflow $drc $cell_area]
    set channel [open $block_dir/$stage.figures w]
    puts $channel [list cell_area $cell_area macro_area $macro_area wns $wns tns $tns hold $hold {*}$extra]
    close $channel
    set channel [open $block_dir/$stage.csv w]
    puts $channel "level,stage,WNS,TNS,hold,overflow,DRC count,area"
    puts $channel $row
    close $channel
    puts "stage $stage: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns, hold [format %.3f $hold] ns, cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
}

# Decap cells break Metal1 spacing (M1.b) on this kit, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing, then rounds of antenna diodes. Diodes need room, so the fill comes out while they go in,
# and the router runs again. Returns the DRC markers and antenna violations left.
proc route_and_repair_antennas {prefix fill_cells} {
    set drc_report ${prefix}_drc.rpt
    set route_options [list -output_drc $drc_report -save_guide_updates -verbose 1]
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
    set rounds 0
    while {$antennas && $rounds < 3} {
        remove_fillers
        repair_antennas -iterations 3
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_options
        set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
        incr rounds
    }

    # The last report holds one entry for each marker left.
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "detailed route: $markers markers, $antennas antenna violations"
    return [list $markers $antennas]
}

# The router writes its report only when congestion is left, one entry for each overflowing place.
proc route_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    return $overflow
}

# Extraction with the kit's rules. Sign-off reads the extracted capacitance 12% higher than these rules give
# (its SPEF's C_UNIT), so the flow's SPEF carries the same factor and repair sees the same loads.
proc write_extracted_spef {path} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $path.raw
    set input [open $path.raw]
    set output [open $path w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT 1.12 PF"
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $path.raw
    if {$scaled != 1} {
        error "$path: no C_UNIT line of 1 PF to scale"
    }
}

# Setup repair can string dozens of single-fanout rebuffer cells between two gates a few microns apart: in
# run top-11 chains of 35 and 37 such buffers put about 4 ns on the worst fitter paths. Every chain of three
# or more is taken out; a chain of one or two can be a wire's real buffering, so those stay. The ECO stage
# calls it in a fresh session, before incremental routing starts: in the global routing stage, net removal
# crashed the router outside incremental mode, and inside it left the merged net with a route whose
# estimate read 15 ns. Returns the names of the merged nets, whose wires the caller destroys.
proc remove_rebuffer_chains {{shortest 3}} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            dict set chained [$inst getName] $inst
        }
    }
    set names {}
    set drivers {}
    dict for {name inst} $chained {
        set input [buffer_net $inst input]
        set driver [net_driver $input]
        if {$driver ne "NULL" && [dict exists $chained [[$driver getInst] getName]]
                && [llength [net_loads [buffer_net [$driver getInst] output]]] == 1} {
            continue
        }
        set chain [list $name]
        set current $inst
        while 1 {
            set loads [net_loads [buffer_net $current output]]
            if {[llength $loads] != 1 || ![dict exists $chained [[lindex $loads 0] getName]]} {
                break
            }
            set current [lindex $loads 0]
            lappend chain [$current getName]
        }
        # A last buffer that drives several loads is a real one and stays.
        if {[llength [net_loads [buffer_net $current output]]] != 1} {
            set chain [lrange $chain 0 end-1]
        }
        if {[llength $chain] >= $shortest} {
            lappend names {*}$chain
            if {$driver ne "NULL"} {
                lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
            }
            puts "rebuffer chain of [llength $chain] after [expr {$driver eq {NULL} ? {a port} : [[$driver getInst] getName]}]"
        }
    }
    set names [lsort -unique $names]
    if {$names eq {}} {
        return {}
    }
    remove_buffers {*}$names
    set nets {}
    foreach driver $drivers {
        lassign $driver inst_name pin
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    puts "rebuffer chains: [llength $names] cells removed"
    return [lsort -unique $nets]
}

proc buffer_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}
