# lrx_lane clock trees: core_clk over the whole lane and its SRAMs, rx_clk over the elastic buffer's write side

# Liberty's fanout limit of 8 binds the tree too, so leaves are clustered by eight. A leaf drives about 24 fF
# of clock pins and 15 fF of wire, which an sg13g2_buf_2 drives for a quarter of an sg13g2_buf_8's internal
# energy. The branches keep sg13g2_buf_8, because with sg13g2_buf_4 there the lane's skew rose from 0.42 ns
# to 0.71 ns at placement. Dummy loads are left out, since without them the skew was the same.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Arrivals are read from the timer's last search, so each change of the tree ends with a new one.
proc time_tree {} {
    estimate_parasitics -placement
    worst_slack -max
}
time_tree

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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

proc distance {iterm other} {
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$other getInst] getLocation] other_x other_y
    return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($::units)}]
}

# Clock nets over the fanout limit
#
# The builder can hang more than eight branches on one buffer: in lane-25 the marker alignment's record
# gate got a root buffer driving 16 leaves, which sign-off's fanout check failed at every corner. The loads
# of such a net are split, in order along the lane, into groups of up to eight, each behind an sg13g2_buf_8
# at the group's middle. It runs after the builder and again at the end, because new leaves join branch
# nets.
proc split_wide_clock_nets {} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || [load_count $net] <= 8} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set members [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
            set name clkbuf_split_[incr ::split_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block ${name}_net]
            $group_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr split
        }
        puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
    }
    return $split
}
set ::split_count 0
if {[split_wide_clock_nets]} {
    time_tree
}

# The clock gate that a clock pin hangs under, or the clock port's net, found by walking up through the tree.
proc clock_owner {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Registers on branch buffers
#
# The builder leaves a few registers of each large tree on a branch buffer of sg13g2_buf_8, a leaf's delay
# ahead of their neighbours (0.25 ns for u_threshold.settled_baseline[0][10] in lane-23). Each joins the
# nearest leaf of its own tree that has room, within 100 um, or else a new leaf of its own. The leaves of the
# builder's tree for the gates and SRAMs (clkbuf_leaf_*_core_clk) take none, because that tree is taken out
# below and what stays of it is 1.2 ns early. In lane-25, with 91 gates on it, 15 registers were moved there.
set leaf_owners {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ![string match clkbuf_leaf_*_core_clk [$inst getName]]} {
        lappend leaf_owners $inst [clock_owner [$inst findITerm A]]
    }
}
set moved 0
set new_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [output_iterm $inst]
    set branches 0
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clkbuf_* [$load getName]] || [string match delaybuf_* [$load getName]]} {
            incr branches
        } elseif {![[$load getMaster] isBlock] && ![string match *lgcp* [[$load getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {!$branches} {
        continue
    }
    foreach iterm $sinks {
        set owner [clock_owner $iterm]
        set best NULL
        set best_distance 100.0
        foreach {leaf leaf_owner} $leaf_owners {
            set leaf_output [output_iterm $leaf]
            if {$leaf_owner ne $owner || [load_count [$leaf_output getNet]] >= 8} {
                continue
            }
            set length [distance $leaf_output $iterm]
            if {$length < $best_distance} {
                set best $leaf_output
                set best_distance $length
            }
        }
        if {$best eq "NULL"} {
            set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clkbuf_leaf_branch_$new_leaves]
            lassign [[$iterm getInst] getLocation] x y
            $leaf setLocation $x $y
            $leaf setPlacementStatus PLACED
            set net [odb::dbNet_create $block clkbuf_leaf_branch_${new_leaves}_net]
            $net setSigType CLOCK
            [$leaf findITerm A] connect [$output getNet]
            [$leaf findITerm X] connect $net
            lappend leaf_owners $leaf $owner
            set best [$leaf findITerm X]
            incr new_leaves
        }
        $iterm connect [$best getNet]
        incr moved
    }
}
puts "registers on branch buffers: $moved moved onto leaves, $new_leaves new leaves"

# core_clk gates and SRAMs on the register tree
#
# The builder hangs the clock gates and SRAMs on a tree of their own and balances it against the register
# tree with chains of sg13g2_buf_16. Its estimate of a gated branch differed from the timer's by up to
# 0.25 ns, so in lane-23 the correlator's history registers were clocked 0.24 ns ahead of their ungated
# neighbours, the register tree carried seven of those buffers (0.72 ns) at its root, and hold repair
# buffered every path between the two. Each gate is therefore moved onto the register tree at the point
# whose arrival, plus the delay of the gate and its own tree, meets the ungated registers' mean, and the
# builder's gate tree and delay chains are taken out.
set core_pins [all_registers -clock [get_clocks core_clk] -clock_pins]
set gated_pins {}
set ungated_pins {}
set sram_pins {}
foreach pin $core_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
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
    set clock_pin [get_pins $gate/CLK]
    set arrivals [lmap pin $pins {late_arrival $pin}]
    dict set branch_delays $gate [expr {[mean $arrivals] - [late_arrival $clock_pin]}]
}

foreach gate [dict keys $gated_pins] {
    [[$block findInst $gate] findITerm CLK] disconnect
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# Buffers of the gate tree that now drive nothing, then the delay chains.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL" && [load_count $output] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match delaybuf_*_core_clk [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[output_iterm $inst] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "core_clk: $removed buffers of the gate tree and delay chains removed"

# Every branch net of the register tree can take a gate, while its driver has room under the fanout limit.
# Leaves are left out, because a gate's delay grows quickly with the slow edge of a leaf of size 2.
proc tap_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {(![string match clkbuf_*_core_clk_regs $name] || [string match clkbuf_leaf_* $name])
                && $name ne "clkbuf_regs_0_core_clk"} {
            continue
        }
        set output [output_iterm $inst]
        lappend points [list $output [late_arrival [get_pins $name/[[$output getMTerm] getName]]]]
    }
    return $points
}

# The tap nearest in arrival to the one wanted, within 600 um. A clock wire of 100 um on Metal5 adds only
# about 1 ps, so distance counts for little (20 um as 1 ps) and serves to keep the wires short. The upper
# levels of the register tree lie near the lane's middle, and the deviation line's gate needs one of them.
proc best_tap {points iterm wanted} {
    set best {}
    set best_cost 1e9
    foreach point $points {
        lassign $point output arrival
        if {[load_count [$output getNet]] >= 8} {
            continue
        }
        set length [distance $output $iterm]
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
        error "no register tree net has room for [[$iterm getInst] getName]"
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

# Each SRAM gets a leaf of its own beside its clock pin, because its pin row is up to 140 um from the
# nearest leaf, and on a shared leaf of size 2 that wire slowed the leaf's edge to 390 ps at the slow corner.
set sram_buffer_delay 0.15
foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clkbuf_sram_[$sram getName]]
    set box [$iterm getBBox]
    if {[$sram getOrient] eq "R0"} {
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 20 * $units}]
    } else {
        $buffer setLocation [$box xMin] [expr {[$box yMax] + 15 * $units}]
    }
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkbuf_sram_[$sram getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lassign [best_tap $points [$buffer findITerm A] [expr {$target - $sram_buffer_delay}]] output
    [$buffer findITerm A] connect [$output getNet]
}

# Leaf sizes
#
# A buffer that drives clock pins alone is a leaf. The builder makes the small gated trees' leaves of
# sg13g2_buf_16 and sg13g2_buf_8, five or six registers each, and the large trees' leaves of sg13g2_buf_2,
# which with eight sinks on 60 um of wire gave 157 ps at the typical corner on the estimates and 147 ps
# after routing, against sign-off's 150. Each core_clk leaf becomes the smallest buffer whose slowest clock
# pin stays under 190 ps at the slow corner. The typical corner's slew is 1.55 to 1.63 times less on these
# leaves, so that keeps them under 123 ps, and routing added at most 6% to a clock pin's estimate in lane-23.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *rx_clk* $name] || [string match *entry_clk $name]} {
        continue
    }
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [string match *lgcp* [[$load getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $sinks]} {
        lappend leaves $inst $sinks
        $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes 0]]
    }
}
foreach size [lrange $leaf_sizes 1 end] {
    time_tree
    set slow {}
    foreach {inst sinks} $leaves {
        if {[tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]] > 0.190} {
            lappend slow $inst
        }
    }
    foreach inst $slow {
        $inst swapMaster [[ord::get_db] findMaster $size]
    }
    puts "core_clk leaves: [llength $slow] of [expr {[llength $leaves] / 2}] made $size"
}

# Three more passes move each gate or SRAM leaf whose sinks still miss the mean by more than a third of a
# stage.
set moves {}
dict for {gate pins} $gated_pins {
    lappend moves [[$block findInst $gate] findITerm CLK] $pins
}
foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set buffer [$block findInst clkbuf_sram_[$sram getName]]
    lappend moves [$buffer findITerm A] [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
}
foreach pass {1 2 3} {
    time_tree
    set target [mean [lmap pin $ungated_pins {late_arrival $pin}]]
    set points [tap_points]
    foreach {iterm pins} $moves {
        set error [expr {[mean [lmap pin $pins {late_arrival $pin}]] - $target}]
        if {abs($error) < 0.04} {
            continue
        }
        set net [$iterm getNet]
        set driver [[net_driver $net] getInst]
        set arrival [late_arrival [get_pins [$driver getName]/[[[output_iterm $driver] getMTerm] getName]]]
        $iterm disconnect
        lassign [best_tap $points $iterm [expr {$arrival - $error}]] output tap_arrival
        $iterm connect [$output getNet]
        puts [format "pass %d: %s from %s (%.3f ns) to %s (%.3f ns, %.0f um), %+.3f ns off the mean" $pass \
            [[$iterm getInst] getName] [$driver getName] $arrival [[$output getInst] getName] $tap_arrival \
            [distance $output $iterm] $error]
    }
}

split_wide_clock_nets
time_tree
set target [mean [lmap pin $ungated_pins {late_arrival $pin}]]
foreach {iterm pins} $moves {
    set gate [[$iterm getInst] getName]
    set arrivals [lmap pin $pins {late_arrival $pin}]
    puts [format "core_clk %s: %d sinks, %.3f to %.3f ns, mean %+.3f ns against the ungated %.3f ns" $gate \
        [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[mean $arrivals] - $target}] $target]
}
