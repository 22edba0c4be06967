# lrx_top clock trees: the core_clk trunk and lane branches by script, the rest by the tree builder

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($units)}]

proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# The trunk runs south from the core_clk pin, 5 um east of the channel, to a tap at mid-height.
set clock_port [$block findBTerm core_clk]
set root [$clock_port getNet]
set sinks [$root getITerms]
set lane_pins {}
set top_sinks {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "lrx_lane"} {
        lappend lane_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
set lane_master [$db findMaster lrx_lane]
set trunk_x [expr {20.16 + [$lane_master getWidth] / double($units) + 30.24 + 5}]
set tap_y [expr {$die_height / 2}]
set stage_length 250.0
set trunk_top [expr {$die_height - 20}]
set trunk_stages [expr {max(2, int(ceil(($trunk_top - $tap_y) / $stage_length)))}]
set net $root
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set y [expr {$trunk_top - $stage * ($trunk_top - $tap_y) / ($trunk_stages - 1)}]
    set net [add_buffer core_clk_trunk_$stage sg13g2_buf_16 $trunk_x $y $net]
}
set tap $net

# Every branch to a lane's core_clk pin has the same number of buffers, spread evenly along it, so that
# the near lanes and the far lanes see about the same delay.
set branch_stages 0
foreach iterm $lane_pins {
    lassign [pin_center $iterm] x y
    set length [expr {abs($x - $trunk_x) + abs($y - $tap_y)}]
    set branch_stages [expr {max($branch_stages, int(ceil($length / $stage_length)))}]
}
foreach iterm $lane_pins {
    lassign [pin_center $iterm] x y
    set lane [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $lane _ label
    set net $tap
    for {set stage 1} {$stage <= $branch_stages} {incr stage} {
        set fraction [expr {double($stage) / $branch_stages}]
        set net [add_buffer core_clk_${label}_$stage sg13g2_buf_8 [expr {$trunk_x + ($x + 10 - $trunk_x) * $fraction}] \
            [expr {$tap_y + ($y - $tap_y) * $fraction}] $net]
    }
    $iterm disconnect
    $iterm connect $net
}

# The top's own registers hang on a root at the tap, whose tree the builder makes. The builder would give the
# SRAMs a short tree of their own, 1.3 ns ahead of every register of both levels, so their clock pins are
# held apart and join the register tree once it is built.
#
# With their clock gates and leaves of size 2, the lanes' registers sit about 0.6 ns deeper in their own trees
# than the top's registers in the top's at the slow corner (lane-23 under top-24 spread 1.199 ns across the
# hierarchy). Six sg13g2_buf_8 between the tap and the top's root, 0.1 ns each, delay the top's registers
# into the lanes' range.
set top_delay_stages 6
set net $tap
for {set stage 0} {$stage < $top_delay_stages} {incr stage} {
    set net [add_buffer core_clk_top_delay_$stage sg13g2_buf_8 [expr {$trunk_x + 20}] [expr {$tap_y + 10 * ($stage + 1)}] $net]
}
set top_root [add_buffer core_clk_top_root sg13g2_buf_16 [expr {$trunk_x + 20}] $tap_y $net]
set sram_clock_pins {}
foreach iterm $top_sinks {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    } else {
        $iterm connect $top_root
    }
}

# Each rx_clkN passes one buffer at its pin on the way into its lane.
foreach bterm [$block getBTerms] {
    if {![string match rx_clk* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    lassign [pin_center [lindex $loads 0]] x y
    set buffered [add_buffer [$bterm getName]_port sg13g2_buf_8 5 $y $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
}

# Leaves of sg13g2_buf_2 and branches of sg13g2_buf_8, without dummy loads, as in the lane.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -clk_nets [list [$top_root getName] [[[$block findBTerm pclk] getNet] getName]] \
    -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load

# Each SRAM clock pin joins the nearest leaf buffer of the register tree that has room under the fanout
# limit of 8, so that it is clocked with the registers around it. That leaf becomes an sg13g2_buf_8,
# because the SRAM's wire of up to 160 um would give a leaf of size 2 a slow edge.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*core_clk_top_root* [$inst getName]]} {
        lappend leaves $inst
    }
}
foreach iterm $sram_clock_pins {
    lassign [pin_center $iterm] x y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend ranked [list [expr {abs($leaf_x / double($units) - $x) + abs($leaf_y / double($units) - $y)}] $leaf]
    }
    set joined 0
    foreach entry [lsort -real -index 0 $ranked] {
        set net [[[lindex $entry 1] findITerm X] getNet]
        if {[llength [$net getITerms]] <= 8} {
            $iterm connect $net
            [lindex $entry 1] swapMaster [$db findMaster sg13g2_buf_8]
            puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[lindex $entry 1] getName], [format %.0f [lindex $entry 0]] um away"
            set joined 1
            break
        }
    }
    if {!$joined} {
        error "no leaf buffer of the register tree has room for [[$iterm getInst] getName]"
    }
}
