# stage 6.3: repair on extracted parasitics, then incremental routing of what changed
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/parasitics.tcl

# Global-routing estimates missed long nets by up to 0.5 ns at the top, where weak gates were left driving
# 140 fF or more, so the last repair works on the routed wires' own parasitics.
set ::partition_views routed
# The stage runs in two rounds, each on the extraction of the one before: new buffers' nets are
# estimated, not extracted, and in run top-11 repair buffers on long nets to the lanes came out
# 30 to 50 fF over their limit once routed.
set source $::env(ECO_IN)
set target $::env(ECO_OUT)
load_stage $source
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $block_dir/${source}_slow.spef
read_spef -corner fast $block_dir/${source}_fast.spef

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Rebuffering fails on extracted nets (RSZ-0075 makeBufferedNet failed), and some gates have no larger size:
# in top-11 the worst fitter path ended on an sg13g2_o21ai_1 driving 70 fF to its flop (0.61 ns, and a
# slow edge that added 0.18 ns of setup time). Each size-1 gate on a failing path that drives 30 fF or
# more gets an sg13g2_buf_8 beside it that takes its whole net. A path counts as failing below the repair's
# setup margin, because lane-25's elastic read ended at +0.13 ns with its sg13g2_a221oi_1 mux gates each
# driving 40 fF.
proc buffer_weak_drivers {{least_pf 0.030} {margin 0.15}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
        -fields {cap slew fanout} -digits 4
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*\d+\s+([\d.]+)\s+[\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line \
                -> cap pin cell]} {
            continue
        }
        if {$cap < $least_pf || ![string match *_1 $cell] || [regexp {df|dl|clk|buf} $cell]} {
            continue
        }
        dict set pins $pin $cell
    }
    set count 0
    dict for {pin cell} $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set net [get_nets -of_objects [get_pins $pin]]
        # The buffer and its net are named here: without the names, insert_buffer crashed naming them.
        set name weak_driver_buffer_[llength [$block getInsts]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr count
    }
    puts "weak drivers: $count buffered"
}

# The chains go before incremental routing starts, since the router cannot follow a merged net's pins
# (GRT-0703); the merged nets lose their wires then, and the router finds them unrouted.
set merged_nets [remove_rebuffer_chains]
foreach name $merged_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
remove_fillers
global_route -start_incremental
free_test_mode
repair_design -slew_margin 20 -cap_margin 20
hold_test_mode

# Setup repair can stop on a net whose global route it cannot turn into a tree (RSZ-0074 on the elastic
# buffer's read pointer in lane-26, "found route to 1 pins, expected 2", also after the incremental router
# had routed the changed nets again). The repair then runs again with the nets that it changes estimated
# from placement, and every other net read back from the extraction.
if {[catch {repair_timing -setup -setup_margin 0.15} message]} {
    puts "setup repair stopped ($message), again on placement estimates for the nets that it changes"
    estimate_parasitics -placement
    read_spef -corner slow $block_dir/${source}_slow.spef
    read_spef -corner fast $block_dir/${source}_fast.spef
    repair_timing -setup -setup_margin 0.15
}
buffer_weak_drivers
repair_timing -hold -hold_margin 0.05

# Cells that kept their master stay where they are, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach name $merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed_nets $name $net
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
set congestion $block_dir/${target}_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [route_overflow $congestion]
if {$overflow} {
    error "incremental global routing left $overflow overflowing places"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
lassign [route_and_repair_antennas $block_dir/$target $fill_cells] markers antennas

puts "eco: setup [format %.3f $setup_before] ns and hold [format %.3f $hold_before] ns before the repair"
save_routed_stage $target [list overflow $overflow drc $markers antennas $antennas]
