# stage 4.2: repair and detailed placement
source [file dirname [info script]]/common.tcl
source $flow_root/flow/$::env(BLOCK)/setup.tcl

load_stage 4_1_global
set_wire_parasitics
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
        if {[$inst getMaster] ne $cell || [$inst isDoNotTouch]} {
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

# The row under a point, with the first site from which a run of cells of the given width fits in it.
proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set first [expr {min($x, [$box xMax] - $width)}]
        if {$first < [$box xMin]} {
            return {}
        }
        return [list $row [expr {$first - ($first - [$box xMin]) % $site}] [$box yMin] [$box yMax]]
    }
    return {}
}

# Revision tie pairs. A metal fix flips a bit by moving its load from one cell of the pair to the other,
# so both cells and their nets are kept, and the unused cell is fixed on the site beside the used one.
# Global placement stacks the pairs on one spot, so each pair takes the next free sites along its row.
set block [ord::get_db_block]
set pairs 0
set taken {}
foreach pattern $tie_pairs {
    foreach high [$block getInsts] {
        if {![string match $pattern.u_high [$high getName]]} {
            continue
        }
        set prefix [string range [$high getName] 0 end-7]
        set low [$block findInst $prefix.u_low]
        if {$low eq "NULL"} {
            error "tie pair $prefix has no u_low"
        }
        set high_net [[$high findITerm L_HI] getNet]
        set low_net [[$low findITerm L_LO] getNet]
        set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
        set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
        if {$high_used == $low_used} {
            error "tie pair $prefix drives [expr {$high_used ? {from both cells} : {nothing}}]"
        }
        lassign [expr {$high_used ? [list $high $low] : [list $low $high]}] used unused
        set width [expr {[[$used getMaster] getWidth] + [[$unused getMaster] getWidth]}]
        lassign [$used getLocation] x y
        set place [row_at $x $y $width]
        if {$place eq {}} {
            error "tie pair $prefix: no row with room at its used cell"
        }
        lassign $place row x y top
        set site [[$row getSite] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach {left right bottom} $taken {
                if {$bottom == $y && $x < $right + $site && $left < $x + $width + $site} {
                    set x [expr {$right + $site}]
                    set moved 1
                }
            }
        }
        if {$x + $width > [[$row getBBox] xMax]} {
            error "tie pair $prefix: no room left in row [$row getName]"
        }
        lappend taken $x [expr {$x + $width}] $y
        foreach inst [list $used $unused] {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        foreach net [list $high_net $low_net] {
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
        incr pairs
    }
}
puts "tie pairs: $pairs kept"

# tie cells by groups of loads
cluster_ties sg13g2_tielo L_LO 8
cluster_ties sg13g2_tiehi L_HI 8

# Spare cells for metal fixes, one cluster at each point of a grid over the core that falls in a row,
# so none lands on an SRAM, its halo, a lane or the keep-out. Each tie cell drives at most eight inputs,
# as Liberty's fanout limit asks, and outputs stay open. The flop's clock pin is on the core clock, so that
# the tree puts it on a leaf and a fix that uses it adds no load to the tree.
set spare_cells {
    low   sg13g2_tielo   {}
    inv   sg13g2_inv_1   {A low}
    nand2 sg13g2_nand2_1 {A low B low}
    nor2  sg13g2_nor2_1  {A low B low}
    flop  sg13g2_dfrbp_1 {D low CLK clock RESET_B low}
    high  sg13g2_tiehi   {}
    a21oi sg13g2_a21oi_1 {A1 high A2 high B1 high}
    mux2  sg13g2_mux2_1  {A0 high A1 high S high}
    buf   sg13g2_buf_1   {A high}
}
set units [$block getDbUnitsPerMicron]
set cluster_width 0
foreach {kind master pins} $spare_cells {
    incr cluster_width [[[ord::get_db] findMaster $master] getWidth]
}
set core [$block getCoreArea]
lassign [lmap pitch $spare_pitch {expr {round($pitch * $units)}}] pitch_x pitch_y
set spares {}
set clusters 0
set core_clock [[$block findBTerm core_clk] getNet]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        set place [row_at $x $y $cluster_width]
        if {$place eq {}} {
            continue
        }
        lassign $place row left bottom top
        set clear 1
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {$left < [$box xMax] && [$box xMin] < $left + $cluster_width && $bottom < [$box yMax] && [$box yMin] < $top} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        set nets [dict create clock $core_clock]
        foreach {kind master pins} $spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${clusters}_$kind]
            if {$pins eq {}} {
                set net [odb::dbNet_create $block spare_${clusters}_${kind}_net]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                dict set nets $kind $net
            }
            foreach {pin tie} $pins {
                [$inst findITerm $pin] connect [dict get $nets $tie]
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            set left [expr {$left + [[$inst getMaster] getWidth]}]
            lappend spares $inst
        }
        dict for {kind net} $nets {
            if {$kind ne "clock"} {
                $net setDoNotTouch 1
            }
        }
        incr clusters
    }
}

# The supplies are joined before the spares are marked, because global_connect skips cells marked
# dont_touch (ODB-0383). The flops stay unmarked until their tree is built, because the tree builder stops on
# a dont_touch sink (ODB-0370).
global_connect
foreach inst $spares {
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "spares: $clusters clusters, [llength $spares] cells"

# repair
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
