# stage 4.2: repair and detailed placement
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 4_1_global
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every flop has a reset pin, so each flop without a reset ties it high. One tie cell for each group of
# eight neighbouring loads, in place of one for every load, saves about 25,000 um2 in a lane. An SRAM's
# tied pins are grouped along its pin edge with the tie at their middle pin, because the SRAM's origin can
# lie 700 um from its pins and its BIST inputs have tight slew limits.
proc cluster_ties {master port fanout} {
    set block [ord::get_db_block]
    set band [expr {40 * [$block getDbUnitsPerMicron]}]
    set cell [[ord::get_db] findMaster $master]
    set loads {}
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $cell} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst} {
                    continue
                }
                if {[[$load getMaster] isBlock]} {
                    set box [$iterm getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend macro_pins [$load getName] [list [expr {$x + $y}] $iterm $x $y]
                } else {
                    lassign [$load getLocation] x y
                    lappend loads [list [expr {$y / $band}] $x $iterm]
                }
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }

    set groups {}
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        lassign [[[lindex $group 0 2] getInst] getLocation] x y
        lappend groups [list $x $y [lmap load $group {lindex $load 2}]]
    }
    dict for {macro pins} $macro_pins {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
            set group [lrange $pins $first [expr {$first + $fanout - 1}]]
            lassign [lindex $group [expr {[llength $group] / 2}]] position iterm x y
            lappend groups [list $x $y [lmap pin $group {lindex $pin 1}]]
        }
    }

    set count 0
    foreach group $groups {
        lassign $group x y iterms
        set tie [odb::dbInst_create $block $cell "tie_${master}_$count"]
        set net [odb::dbNet_create $block "tie_${master}_net_$count"]
        [$tie findITerm $port] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm connect $net
        }
        incr count
    }
    puts "$master: $count tie cells for [llength $loads] cell pins and [dict size $macro_pins] SRAMs"
}

# repair
cluster_ties sg13g2_tielo L_LO 8
cluster_ties sg13g2_tiehi L_HI 8
estimate_parasitics -placement
free_test_mode
buffer_ports -inputs -outputs
repair_design
hold_test_mode
detailed_placement

# Setup repair with ideal clocks, by sizing and pin swaps alone, so that what remains is the logic's own depth.
# Buffering here strung dozens of buffers on side paths of the fitter, and is left to the repair after the tree.
# Hold waits for the tree too.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
report_tns
report_wns
report_worst_slack -min
save_stage 4_place
