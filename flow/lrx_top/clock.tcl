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
# held apart and join the register tree once it is built. The delay between the tap and the root is derived
# at the end, once every tree below the root stands.
set top_root [add_buffer core_clk_top_root sg13g2_buf_16 [expr {$trunk_x + 20}] $tap_y $tap]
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

# Leaves of sg13g2_buf_2 and branches of sg13g2_buf_8, without dummy loads, as in the lane. Given a list of
# nets, the builder makes a tree behind a clock gate only if the gate's output is listed, and it reads the
# list as names separated by spaces, so the names are joined rather than quoted as a Tcl list.
set clock_nets [list [$top_root getName] [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
    -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load

set_propagated_clock [all_clocks]

# Arrivals come from the timer's last search on the placement estimates at the slow corner, late and rising as
# the flat check takes them, so each change of the tree ends with a new search.
proc time_tree {} {
    estimate_parasitics -placement
    worst_slack -max
}

proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e9}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "[$inst getName] has no output"
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The clock gate that a clock pin hangs under, or the clock port's net, found by walking up the tree.
proc clock_owner {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Core-clock gates on the register tree
#
# As in the lane, the builder hangs the clock gates on a tree of their own and balances it against the
# register tree with delay buffers, and its estimate of each gated branch was off by up to 0.7 ns at the top.
# Each gate's branch delay, from its clock pin to the mean of its registers, is read first. Then the gate
# tree and the delay buffers are taken out, and each gate joins the register tree where the arrival plus
# that delay meets the mean of the ungated registers.
time_tree
set gated_pins {}
set ungated_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set owner [clock_owner $iterm]
    if {$owner eq "core_clk"} {
        lappend ungated_pins $pin
    } else {
        dict lappend gated_pins $owner $pin
    }
}
set branch_delays {}
dict for {gate pins} $gated_pins {
    set clock_iterm [[$block findInst $gate] findITerm CLK]
    set arrival [late_arrival [get_pins $gate/CLK]]
    dict set branch_delays $gate [expr {[mean [lmap pin $pins {late_arrival $pin}]] - $arrival}]
    $clock_iterm disconnect
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [load_count $output] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [clock_owner [$inst findITerm A]] ne "core_clk"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "core_clk: [dict size $gated_pins] gates, $removed buffers of their tree and delay chains removed"

# Every branch of the register tree above its leaves can take a gate while it has room under the fanout
# limit. Distance counts for little (20 um as 1 ps) and keeps the wires short.
proc tap_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {([string match clkbuf_*core_clk_top_root_net* $name] && ![string match clkbuf_leaf_* $name])
                || [string match clkbuf_regs_* $name]} {
            lappend points [list [$inst findITerm X] [late_arrival [output_pin $inst]]]
        }
    }
    return $points
}

proc best_tap {points iterm wanted} {
    set best {}
    set best_cost 1e9
    lassign [[$iterm getInst] getLocation] x y
    foreach point $points {
        lassign $point output arrival
        if {[load_count [$output getNet]] >= 8} {
            continue
        }
        lassign [[$output getInst] getLocation] tap_x tap_y
        set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::units)}]
        if {$length > 600} {
            continue
        }
        set cost [expr {abs($arrival - $wanted) + 0.00005 * $length}]
        if {$cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    if {$best eq {}} {
        error "no branch of the register tree within 600 um has room for [[$iterm getInst] getName]"
    }
    return $best
}

time_tree
set target [mean [lmap pin $ungated_pins {late_arrival $pin}]]
set points [tap_points]
foreach {gate delay} [lsort -real -decreasing -stride 2 -index 1 $branch_delays] {
    set clock_iterm [[$block findInst $gate] findITerm CLK]
    lassign [best_tap $points $clock_iterm [expr {$target - $delay}]] output
    $clock_iterm connect [$output getNet]
}

# Each SRAM clock pin gets an sg13g2_buf_4 of its own beside it, joined to the register tree where its
# arrival meets the mean, because the SRAM's pin row lies up to 160 um from the nearest leaf, and on a shared
# leaf that wire made the leaf's registers the latest of the top (top-26 at the tree stage, 0.34 ns after
# the mean).
set sram_buffer_delay 0.15
set sram_buffers {}
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} "[$sram getName]_[[$iterm getMTerm] getName]" _]
    lassign [pin_center $iterm] x y
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lassign [best_tap $points [$buffer findITerm A] [expr {$target - $sram_buffer_delay}]] output
    [$buffer findITerm A] connect [$output getNet]
    dict set sram_buffers $name [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
}

# Leaf sizes
#
# As in the lane, each core_clk leaf becomes the smallest buffer whose slowest clock pin stays under 190 ps at
# the slow corner, which keeps it under about 123 ps at the typical corner. Leaves of size 2 with a long wire
# were the top's latest registers (the report FIFO's pointers, 0.32 ns after the mean in top-26's first tree).
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
    }
    return [$net getName]
}
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"
                || [[$load getMaster] isBlock]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] && [clock_root [$inst findITerm A]] eq "core_clk"} {
        lappend leaves $inst $sinks
        $inst swapMaster [$db findMaster [lindex $leaf_sizes 0]]
    }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
foreach size [lrange $leaf_sizes 1 end] {
    time_tree
    set slow {}
    foreach {inst sinks} $leaves {
        set slews [lmap iterm $sinks {get_property [dict get $register_pins $iterm] slew_max}]
        if {[tcl::mathfunc::max {*}$slews] > 0.190} {
            lappend slow $inst
        }
    }
    foreach inst $slow {
        $inst swapMaster [$db findMaster $size]
    }
    puts "core_clk leaves: [llength $slow] of [expr {[llength $leaves] / 2}] made $size"
}

# Three more passes move each gate or SRAM buffer whose sinks still miss the mean by more than 0.04 ns, and
# each leaf of the register tree that misses it by more than 0.08 ns. The builder's tree alone spread the
# top's registers over 0.55 ns at this stage in top-26, with the fitter's EM ring registers 0.55 ns apart on
# its two halves, which cost 0.4 ns of setup there.
set moves [dict merge $gated_pins $sram_buffers]
set leaf_moves {}
foreach {inst sinks} $leaves {
    if {[string match clkbuf_leaf_*core_clk_top_root_net* [$inst getName]]} {
        dict set leaf_moves [$inst getName] [lmap iterm $sinks {dict get $register_pins $iterm}]
    }
}
foreach pass {1 2 3} {
    time_tree
    set target [mean [lmap pin $ungated_pins {late_arrival $pin}]]
    set points [tap_points]
    dict for {name pins} [dict merge $moves $leaf_moves] {
        set input [expr {[dict exists $gated_pins $name] ? "CLK" : "A"}]
        set clock_iterm [[$block findInst $name] findITerm $input]
        set miss [expr {[mean [lmap pin $pins {late_arrival $pin}]] - $target}]
        if {abs($miss) < ([dict exists $leaf_moves $name] ? 0.08 : 0.04)} {
            continue
        }
        set arrival [late_arrival [output_pin [[net_driver [$clock_iterm getNet]] getInst]]]
        $clock_iterm disconnect
        lassign [best_tap $points $clock_iterm [expr {$arrival - $miss}]] output
        $clock_iterm connect [$output getNet]
    }
}
time_tree
set target [mean [lmap pin $ungated_pins {late_arrival $pin}]]
set ungated_arrivals [lmap pin $ungated_pins {late_arrival $pin}]
puts [format "core_clk ungated registers: %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$ungated_arrivals] \
    [tcl::mathfunc::max {*}$ungated_arrivals] $target]
dict for {gate pins} $moves {
    set arrivals [lmap pin $pins {late_arrival $pin}]
    puts [format "core_clk %s: %d sinks, %.3f to %.3f ns, mean %+.3f ns against the ungated %.3f ns" $gate \
        [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[mean $arrivals] - $target}] $target]
}

proc top_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "lrx_lane"} {
            lappend pins $pin
        }
    }
    return $pins
}
set ranked [lsort -real -index 0 [lmap pin [top_clock_pins] {list [late_arrival $pin] [get_full_name $pin]}]]
puts "earliest top sinks: [lrange $ranked 0 2]"
puts "latest top sinks: [lrange $ranked end-2 end]"

# Delay ahead of the top's root
#
# The lanes' registers sit at each lane's clock pin plus the clock-tree path that the routed lane's slow view
# gives, and the top's sinks where the estimates put them. Buffers between the tap and the root, or between
# the tap and the lanes' branches, move the middle of the two ranges together, and the stage stops if they
# then spread more than the margin under the specification's 0.8 ns that Floorplan and clocking (Clocking) derives.
set spread_margin 0.63
set stage_delay 0.1
set lane_view $flow_root/build/flow/lrx_lane/routed/lrx_lane_slow.lib
if {[info exists ::env(LANE_TREE_VIEW)]} {
    set lane_view $::env(LANE_TREE_VIEW)
}
set channel [open $lane_view]
set text [read $channel]
close $channel
if {![regexp {pin\("core_clk"\).*?timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> tree_min]
        || ![regexp {pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> tree_max]} {
    error "$lane_view gives no clock-tree path for core_clk"
}
puts "lane clock-tree path from $lane_view: $tree_min to $tree_max ns"

proc hierarchy_ranges {} {
    global tree_min tree_max
    set top [lmap pin [top_clock_pins] {late_arrival $pin}]
    set lanes [lmap inst [get_cells -filter "ref_name == lrx_lane"] {late_arrival [get_pins [get_full_name $inst]/core_clk]}]
    return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
        [expr {[tcl::mathfunc::min {*}$lanes] + $tree_min}] [expr {[tcl::mathfunc::max {*}$lanes] + $tree_max}]]
}

# A positive count of stages delays the top's root, a negative one the lanes' branches, which all leave the
# tap through one chain then.
set delayed_inputs [list top [list [[$block findInst core_clk_top_root] findITerm A]] lanes {}]
foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [string match core_clk_u_lane*_1 [[$iterm getInst] getName]]} {
        dict lappend delayed_inputs lanes $iterm
    }
}
proc set_delay_stages {count} {
    foreach side {top lanes} {
        set stage 0
        while {[set inst [$::block findInst core_clk_${side}_delay_$stage]] ne "NULL"} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr stage
        }
    }
    set side [expr {$count >= 0 ? "top" : "lanes"}]
    set net $::tap
    for {set stage 0} {$stage < abs($count)} {incr stage} {
        set net [add_buffer core_clk_${side}_delay_$stage sg13g2_buf_8 [expr {$::trunk_x + ($side eq "top" ? 20 : -20)}] \
            [expr {$::tap_y + 10 * ($stage + 1)}] $net]
    }
    foreach {name inputs} $::delayed_inputs {
        foreach iterm $inputs {
            $iterm disconnect
            $iterm connect [expr {$name eq $side ? $net : $::tap}]
        }
    }
    time_tree
}

# The count moves by the offset of the two middles until it repeats, and then the count of least spread is
# kept, because at half a stage apart it would swing between two neighbours.
set delay_stages 0
set spreads {}
while {1} {
    lassign [hierarchy_ranges] top_first top_last lane_first lane_last
    set spread [expr {max($top_last, $lane_last) - min($top_first, $lane_first)}]
    dict set spreads $delay_stages $spread
    puts [format "delay stages %d: top %.3f to %.3f ns, lanes %.3f to %.3f ns, spread %.3f ns" $delay_stages \
        $top_first $top_last $lane_first $lane_last $spread]
    set offset [expr {($lane_first + $lane_last - $top_first - $top_last) / 2}]
    set wanted [expr {$delay_stages + round($offset / $stage_delay)}]
    if {[dict exists $spreads $wanted] || [dict size $spreads] >= 6} {
        break
    }
    set_delay_stages $wanted
    set delay_stages $wanted
}
set best [lindex [lsort -real -stride 2 -index 1 $spreads] 0]
if {$best != $delay_stages} {
    set_delay_stages $best
    set delay_stages $best
}
lassign [hierarchy_ranges] top_first top_last lane_first lane_last
set spread [expr {max($top_last, $lane_last) - min($top_first, $lane_first)}]
if {$spread > $spread_margin} {
    error [format "core clock would spread %.3f ns across the hierarchy with %d delay stages, over the margin of %.2f ns" \
        $spread $delay_stages $spread_margin]
}
puts [format "core clock across the hierarchy: %d delay stages (negative: ahead of the lanes), predicted spread %.3f ns (margin %.2f ns)" \
    $delay_stages $spread $spread_margin]
