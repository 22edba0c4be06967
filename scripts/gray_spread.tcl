# datapath delay and bit-to-bit arrival spread of every Gray bus into its first synchronizer stage, one corner

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_views $corner].lib
read_db $::env(ODB)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $masters] {
    if {[string match RM_IHPSG13_* $master]} {
        read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
    } else {
        read_liberty [file dirname $::env(ODB)]/${master}_$corner.lib
    }
}

# Asynchronous clock pairs have no common period, and every path between them is bounded on its own.
suppress_message STA 1010

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
}

# Gray buses: first synchronizer stages of two bits or more, grouped by their synchronizer
set buses [dict create]
foreach cell [get_cells -hierarchical *sync_stage1_reg*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\.sync_stage1_reg} $name -> sync]} {
        continue
    }
    dict lappend buses $sync $cell
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set faults 0
set measured 0
puts [format "%-32s %4s  %-9s %7s  %8s  %6s %8s  %s" bus bits clock period datapath spread with_ocv verdict]
dict for {sync cells} $buses {
    if {[llength $cells] < 2} {
        continue
    }
    set latest_datapath 0.0
    set late_last -1e9
    set late_first 1e9
    set early_first 1e9
    set clock ""
    set period 0.0
    set sources {}
    foreach cell $cells {
        set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set starts [get_fanin -to $d_pin -startpoints_only -flat -only_cells]
        if {[llength $starts] != 1} {
            puts "$sync: [get_full_name $d_pin] has [llength $starts] start points, so its bus is no plain register"
            incr faults
            continue
        }
        lappend sources [get_full_name [lindex $starts 0]]

        # The path end gives the datapath without clock latency, as the bound counts it. Arrivals count
        # from the launching edge at the clock port, early and late, because the hold false path leaves
        # no early path end.
        set late [find_timing_paths -from [lindex $starts 0] -to $d_pin -path_delay max]
        if {$late eq ""} {
            puts "$sync: no timed path into [get_full_name $d_pin]"
            incr faults
            continue
        }
        set vertex [lindex [$d_pin vertices] 0]
        set late_arrival [ns [[sta::vertex_worst_arrival_path $vertex max] arrival]]
        set early_arrival [ns [[sta::vertex_worst_arrival_path $vertex min] arrival]]
        set latest_datapath [expr {max($latest_datapath, [ns [$late data_arrival_time]])}]
        set late_last [expr {max($late_last, $late_arrival)}]
        set late_first [expr {min($late_first, $late_arrival)}]
        set early_first [expr {min($early_first, $early_arrival)}]
        set clock [get_name [$late target_clk]]
        set period [ns [[$late target_clk] period]]
    }
    if {$clock eq ""} {
        continue
    }
    set spread [expr {$late_last - $late_first}]
    set spread_ocv [expr {$late_last - $early_first}]
    set ok [expr {$latest_datapath <= $period && $spread_ocv <= 1.0}]
    if {!$ok} {
        incr faults
    }
    incr measured
    puts [format "%-32s %4d  %-9s %7.3f  %8.3f  %6.3f %8.3f  %s" $sync [llength $cells] $clock $period \
        $latest_datapath $spread $spread_ocv [expr {$ok ? "pass" : "FAIL"}]]
    puts "    from [lindex $sources 0] ... [lindex $sources end]"
}

puts "corner $corner: $measured Gray buses, $faults faults"
if {$faults} {
    exit 1
}
