# clock insertion and skew of the flat receiver, by partition and across the hierarchy, one corner

source [file dirname [info script]]/flat_design.tcl

# Sinks are the clock pins of flip-flops, latches and SRAMs. Their arrivals are the late rising ones, from the
# edge at the top's clock port.
worst_slack -max
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend times [list [get_full_name $pin] [expr {[$path arrival] * 1e9}] $pin]
    }
    return $times
}

set faults 0
proc row {clock group times insertion_limit skew_limit} {
    global faults
    if {![llength $times]} {
        puts "$clock $group: no sinks"
        incr faults
        return
    }
    set values [lmap entry $times {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set ok [expr {($insertion_limit eq "" || $high <= $insertion_limit) && ($skew_limit eq "" || $skew <= $skew_limit)}]
    if {!$ok} {
        incr faults
    }
    set insertion_slack ""
    if {$insertion_limit ne ""} {
        set insertion_slack [format %.3f [expr {$insertion_limit - $high}]]
    }
    set skew_slack ""
    if {$skew_limit ne ""} {
        set skew_slack [format %.3f [expr {$skew_limit - $skew}]]
    }
    puts [format "%-9s %-12s %6d %7.3f %7.3f %7.3f  %9s %7s  %5s %7s  %s" $clock $group [llength $times] $low $high \
        $skew $insertion_limit $insertion_slack $skew_limit $skew_slack [expr {$ok ? "pass" : "FAIL"}]]
}

puts [format "%-9s %-12s %6s %7s %7s %7s  %9s %7s  %5s %7s  %s" clock sinks count first last skew insertion slack \
    skew slack verdict]

# core clock: each lane, the top's own sinks, and all of them
set core_times [arrivals [all_registers -clock [get_clocks core_clk] -clock_pins]]
set top_times {}
foreach lane $lanes {
    set lane_times {}
    foreach entry $core_times {
        if {[string match u_lane$lane/* [lindex $entry 0]]} {
            lappend lane_times $entry
        }
    }
    row core_clk u_lane$lane $lane_times 5.1 0.6
}
set top_srams {}
foreach entry $core_times {
    set name [lindex $entry 0]
    if {[string match u_lane* $name]} {
        continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [lindex $entry 2]] ref_name]]} {
        lappend top_srams $entry
    } else {
        lappend top_times $entry
    }
}
row core_clk "top flops" $top_times "" ""
row core_clk "top SRAMs" $top_srams "" ""
row core_clk "all levels" $core_times "" 0.8

# receive clocks, each into its own lane
foreach lane $lanes {
    row rx_clk$lane u_lane$lane [arrivals [all_registers -clock [get_clocks rx_clk$lane] -clock_pins]] 4.6 0.5
}

puts "clock tree $corner: $faults faults"
