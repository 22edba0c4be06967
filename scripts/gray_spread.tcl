# Gray bus delay and spread of the flat receiver, one corner

source [file dirname [info script]]/flat_design.tcl

# expected buses
# Every lane has these three. A bus that the query below does not find is a fault, because a renamed or
# restructured synchronizer would otherwise drop out of the report unnoticed.
set expected {}
foreach lane $lanes {
    lappend expected [list u_lane$lane/u_elastic.u_write_pointer_sync rx_clk$lane core_clk]
    lappend expected [list u_lane$lane/u_elastic.u_slip_count_sync rx_clk$lane core_clk]
    lappend expected [list u_lane$lane/u_elastic.u_read_pointer_sync core_clk rx_clk$lane]
}

# register to clock map
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend clock_of [get_full_name $cell] [get_name $clock]
    }
}

# Gray buses: synchronizers with two or more first stages
set buses [dict create]
foreach cell [get_cells -hierarchical *sync_stage1_reg*] {
    if {[regexp {^(.*)\.sync_stage1_reg} [get_full_name $cell] -> sync]} {
        dict lappend buses $sync $cell
    }
}

proc clocks_of {cell} {
    global clock_of
    set name [get_full_name $cell]
    if {[dict exists $clock_of $name]} {
        return [dict get $clock_of $name]
    }
    return {}
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set faults 0
set measured 0
puts [format "%-42s %4s  %-9s %-9s %7s %8s %7s  %6s %6s %7s  %s" \
    bus bits source destination period datapath slack spread limit slack verdict]
foreach sync [lsort -dictionary [dict keys $buses]] {
    set cells [dict get $buses $sync]
    if {[llength $cells] < 2} {
        continue
    }
    set datapath 0.0
    set late_last -1e9
    set early_first 1e9
    set source_clocks {}
    set destination_clocks {}
    set period 0.0
    set bus_faults 0
    foreach cell $cells {
        set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set starts [get_fanin -to $d_pin -startpoints_only -flat -only_cells]
        if {[llength $starts] != 1} {
            puts "$sync: [get_full_name $d_pin] has [llength $starts] start points, so its bus is no plain register"
            incr bus_faults
            continue
        }
        set start [lindex $starts 0]
        lappend source_clocks {*}[clocks_of $start]
        lappend destination_clocks {*}[clocks_of $cell]

        # The path end gives the datapath without clock latency, as the bound counts it. Arrivals count from
        # the launching edge at the clock port, early and late, because the hold false path leaves no early
        # path end.
        set late [find_timing_paths -from $start -to $d_pin -path_delay max]
        if {$late eq ""} {
            puts "$sync: no timed path into [get_full_name $d_pin]"
            incr bus_faults
            continue
        }
        set vertex [lindex [$d_pin vertices] 0]
        set datapath [expr {max($datapath, [ns [$late data_arrival_time]])}]
        set late_last [expr {max($late_last, [ns [[sta::vertex_worst_arrival_path $vertex max] arrival]])}]
        set early_first [expr {min($early_first, [ns [[sta::vertex_worst_arrival_path $vertex min] arrival]])}]
        set period [ns [[$late target_clk] period]]
    }
    set source_clocks [lsort -unique $source_clocks]
    set destination_clocks [lsort -unique $destination_clocks]
    if {[llength $source_clocks] != 1 || [llength $destination_clocks] != 1} {
        puts "$sync: launched by {$source_clocks} and captured by {$destination_clocks}, one clock each expected"
        incr bus_faults
    }
    if {$bus_faults || $period == 0.0} {
        puts [format "%-42s %4d  %s" $sync [llength $cells] "not measured, FAIL"]
        incr faults
        continue
    }

    set spread [expr {$late_last - $early_first}]
    set datapath_slack [expr {$period - $datapath}]
    set spread_slack [expr {1.0 - $spread}]
    set ok [expr {$datapath_slack >= 0 && $spread_slack >= 0}]
    if {!$ok} {
        incr faults
    }
    incr measured
    puts [format "%-42s %4d  %-9s %-9s %7.3f %8.3f %7.3f  %6.3f %6.3f %7.3f  %s" $sync [llength $cells] \
        $source_clocks $destination_clocks $period $datapath $datapath_slack $spread 1.0 $spread_slack \
        [expr {$ok ? "pass" : "FAIL"}]]
    set found($sync) [list $source_clocks $destination_clocks]
}

# buses the query missed
foreach entry $expected {
    lassign $entry sync source destination
    if {![info exists found($sync)]} {
        if {![dict exists $buses $sync]} {
            puts [format "%-42s %4s  %s" $sync - "not found by the query, FAIL"]
            incr faults
        }
    } elseif {$found($sync) ne [list $source $destination]} {
        puts "$sync: clocks {$found($sync)}, expected {$source $destination}, FAIL"
        incr faults
    }
}

# Every loaded net must have parasitics, so that a database and its SPEF cannot part unnoticed. Drivers
# without loads (clock tree dummy loads, unused SRAM outputs and inputs) have nothing to annotate.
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
        puts "no parasitics: [get_full_name $net]"
        incr unannotated
    }
}
puts "loaded nets without parasitics: $unannotated"
if {$unannotated} {
    incr faults
}

puts "corner $corner: $measured Gray buses measured, $faults faults"
if {$faults} {
    exit 1
}
