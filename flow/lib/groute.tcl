# stage 6.1: global routing, repair on its parasitics, and antenna diodes
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

set ::partition_views routed
load_stage 5_2_shift
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# A partition's abstract has no antenna areas, so the router cannot judge the nets that cross its edge.
# Each of them gets a diode beside the partition's input pin, or beside each gate that its output drives.
proc protect_partition_pins {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set targets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::partitions} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets $net $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load getInst] ne $inst && [$load isInputSignal]} {
                        lappend targets $net $load
                    }
                }
            }
        }
    }
    set count 0
    foreach {net iterm} $targets {
        set box [$iterm getBBox]
        set cell [odb::dbInst_create $block $diode partition_diode_$count]
        [$cell findITerm A] connect $net
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        incr count
    }
    puts "partition pins: $count diodes"
}

if {$partitions ne {}} {
    protect_partition_pins
    global_connect
    detailed_placement
}

# Metal2 and Metal3 carry the cells' pin access, so they keep the larger reserve. At the top, 0.65 and 0.5
# overflowed by one track in 29 places, mostly in the corner between the templates SRAM and the keep-out,
# so the top keeps 0.3 there, with which it routed clean before.
if {$partitions eq {}} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
} else {
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.3
}
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

set congestion $block_dir/6_1_groute_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow [route_overflow $congestion]
puts "global route overflow: $overflow"

# repair on routed estimates
if {$overflow == 0} {
    estimate_parasitics -global_routing
    # Sign-off found an SRAM address pin 6% over its slew limit after extraction, so slews keep a margin.
    free_test_mode
    repair_design -slew_margin 15 -cap_margin 15
    hold_test_mode
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion

    # Setup repair strings rebuffer chains here as after the trees (38 in series on an E-step ring step in
    # run top-20). The chains are removed and every net is routed again, since removing them inside the
    # incremental bracket ran the router out of memory. Setup repair then runs without buffering.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.0

    # On routed estimates the removal reroutes each merged net inside the resizer's own incremental
    # bracket, which crashed the router in removeNet (top-31). Every net is routed again below anyway.
    estimate_parasitics -placement
    set merged_nets [remove_rebuffer_chains]
    if {$merged_nets ne {}} {
        detailed_placement
        global_route -allow_congestion -congestion_report_file $congestion
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin 0.0 -skip_buffering
    } else {
        estimate_parasitics -global_routing
    }
    # Hold at the SRAM data inputs came out 0.06 ns worse after extraction than on these estimates.
    repair_timing -hold -hold_margin 0.1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    set overflow [route_overflow $congestion]
    puts "global route overflow after repair: $overflow"
}

# antennas
repair_antennas -iterations 5
check_placement -verbose
set antennas [check_antennas -report_file $block_dir/6_1_groute_antennas.rpt]
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format end
save_stage 6_1_groute [list overflow $overflow antennas $antennas]
