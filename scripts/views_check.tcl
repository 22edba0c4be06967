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
    set ::clock_tree_built 1
    read_sdc $views/$level/$level.$mode.sdc

    check_setup -verbose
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
    puts "sdc $level.$mode.sdc: [llength [all_clocks]] clocks"
}

puts "views $level: $faults faults"
if {$faults} {
    exit 1
}
