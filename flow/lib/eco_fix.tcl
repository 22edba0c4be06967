# the top's last ECO round: size-1 drivers on failing paths are buffered on extracted parasitics
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl
source $flow_root/flow/lib/parasitics.tcl

# The ECO stage buffers weak drivers only after setup repair, on the paths that its estimates still show
# failing. In run top-13 its second round estimated +0.120 ns, and extraction then read -0.193 ns on the
# fitter's multiplier operand path, where an sg13g2_a22oi_1 drove 100 fF (1.05 ns with a 1.3 ns slew).
# This stage reads the extraction of that result, buffers such drivers first and repairs after them.
set ::partition_views routed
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
# slow edge that added 0.18 ns of setup time). Each size-1 gate on a path below the repair's setup margin
# that drives 30 fF or more gets an sg13g2_buf_8 beside it that takes its whole net, and so does each size-2
# gate that drives 60 fF or more: in top-30 the report FIFO's pop enable left an sg13g2_nand2_2 driving
# 270 fF (1.03 ns) on the path from rpt_ready to the output registers, which ended at -0.045 ns.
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
        if {[regexp {df|dl|clk} $cell] || !([string match *_1 $cell] && $cap >= $least_pf)
                && !([string match *_2 $cell] && ![string match sg13g2_buf_2 $cell] && $cap >= 2 * $least_pf)} {
            continue
        }
        dict set pins $pin $cell
    }
    set count 0
    set resized 0
    dict for {pin cell} $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        # A size-1 buffer left by an earlier round is made an sg13g2_buf_8 in place.
        if {$cell eq "sg13g2_buf_1"} {
            replace_cell [$inst getName] sg13g2_buf_8
            incr resized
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
    puts "weak drivers: $count buffered, $resized buffers resized"
}

set merged_nets {}
remove_fillers
global_route -start_incremental
free_test_mode
# New nets have no extracted parasitics, so repair_design sizes its buffers on wire-load estimates and
# took sg13g2_buf_1 for a fanout buffer that then drove 120 fF on the fitter's sample path in top-16.
# No later round sees this one's buffers, so the two smallest sizes are kept out of it.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 20
hold_test_mode
buffer_weak_drivers

# As in the other rounds, a setup repair stopped by RSZ-0074 runs again on placement estimates for the nets
# that it changes.
if {[catch {repair_timing -setup -setup_margin 0.15} message]} {
    puts "setup repair stopped ($message), again on placement estimates for the nets that it changes"
    estimate_parasitics -placement
    read_spef -corner slow $block_dir/${source}_slow.spef
    read_spef -corner fast $block_dir/${source}_fast.spef
    repair_timing -setup -setup_margin 0.15
}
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
