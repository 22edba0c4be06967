# The fitter's place in the top: boxes for the picture, its spread and the wire of its worst paths
source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_root/flow/lrx_top/setup.tcl

# Stages from the clock tree on are timed with their tree, and the routing stages against the routed lane.
set stage [file tail $::env(STAGE)]
if {[string match 6_* $stage] || $stage eq "final"} {
    set ::partition_views routed
}
load_stage $::env(STAGE)
if {[regexp {^(5|6)_|^final$} $stage]} {
    set ::clock_tree_built 1
    read_constraints $func_sdc
}
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Synthesis is flat, so only registers keep the fitter's name. A gate belongs to the fitter when every
# register, SRAM or port that it feeds does, which also catches the buffers that repair put on its nets.
proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc mark_fanin {inst label} {
    global marked
    set stack [list $inst]
    while {$stack ne {}} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set gate [$driver getInst]
            if {[is_sink $gate] || [info exists marked($label,$gate)]} {
                continue
            }
            set marked($label,$gate) 1
            lappend stack $gate
        }
    }
}

array set marked {}
foreach inst [$block getInsts] {
    if {[is_sink $inst]} {
        mark_fanin $inst [expr {[string match u_fitter.* [$inst getName]] ? "fitter" : "other"}]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ![is_sink [$driver getInst]]} {
            set marked(other,[$driver getInst]) 1
            mark_fanin [$driver getInst] other
        }
    }
}

# colour groups, the M-step and E-step pipeline first
set pipeline {step* acc_* ring_* u_mult_* *_file mstep_* prep_*}
proc cell_group {inst} {
    global marked pipeline
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[string match u_report_fifo* $name] ? "report_fifo" : "macro"}]
    }
    if {[$master isFiller]} {
        return ""
    }
    if {[string match u_fitter.u_em.* $name] && [$master isSequential]} {
        set register [string range $name [string length u_fitter.u_em.] end]
        foreach pattern $pipeline {
            if {[string match $pattern $register]} {
                return pipeline
            }
        }
        return em
    }
    if {[string match u_fitter.u_init.* $name]} {
        return init
    }
    if {[string match u_fitter.* $name]} {
        return fitter
    }
    if {[info exists marked(fitter,$inst)] && ![info exists marked(other,$inst)]} {
        return logic
    }
    return cell
}

proc box_line {group box} {
    global units
    return [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# boxes for the picture, and the fitter's own area and spread
set channel [open $::env(MARKS) w]
puts $channel [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    puts $channel [box_line keepout [$blockage getBBox]]
}
set fitter_area 0.0
set fitter_x {}
set fitter_y {}
set em_x {}
set em_y {}
foreach inst [$block getInsts] {
    set group [cell_group $inst]
    if {$group eq ""} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [box_line $group $box]
    if {$group in {pipeline em init fitter logic}} {
        set fitter_area [expr {$fitter_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
        lappend fitter_x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
        lappend fitter_y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    }
    if {$group in {pipeline em}} {
        lappend em_x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
        lappend em_y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    }
    if {[[$inst getMaster] getName] eq "lrx_lane"} {
        foreach iterm [$inst getITerms] {
            if {[string match win_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                puts $channel [box_line window_pin [$iterm getBBox]]
            }
        }
    }
}
close $channel

# The box that holds 90% of the cells in each direction is given too, because the registers that take the
# lanes' window signals sit at the lanes' pins, far from the rest.
proc spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set low [lindex $sorted [expr {int(0.05 * $count)}]]
    set high [lindex $sorted [expr {int(0.95 * $count)}]]
    return [list [lindex $sorted 0] [lindex $sorted end] $low $high]
}
puts [format "fitter: %d cells, %.0f um2" [llength $fitter_x] $fitter_area]
foreach {label xs ys} [list "fitter" $fitter_x $fitter_y "EM registers" $em_x $em_y] {
    lassign [spread $xs] x0 x1 x5 x95
    lassign [spread $ys] y0 y1 y5 y95
    puts [format "%s box: (%.0f %.0f) to (%.0f %.0f) um, %.0f x %.0f um" $label $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts [format "%s 90%% box: (%.0f %.0f) to (%.0f %.0f) um, %.0f x %.0f um" $label $x5 $y5 $x95 $y95 [expr {$x95 - $x5}] [expr {$y95 - $y5}]]
}

# Worst path of each fitter path class with its half-perimeter wire length, from the placement estimate.
proc net_hpwl {net} {
    global units
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

proc path_wire {args} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    if {$ends eq {}} {
        error "no path $args"
    }
    set end [lindex $ends 0]
    set length 0.0
    set nets {}
    set start ""

    # The path's pins run from its endpoint back to the start register's clock pin and the clock beyond it.
    set pins [[$end path] pins]
    set finish [get_full_name [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            continue
        }
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
            break
        }
        if {[$term isOutputSignal]} {
            set net [$term getNet]
            lappend nets $net
            set length [expr {$length + [net_hpwl $net]}]
            set start [get_full_name $pin]
        }
    }
    set nets [lreverse $nets]
    puts [format "path %s -> %s: slack %.3f ns, %d nets, %.0f um" $start $finish [expr {[$end slack] * 1e9}] [llength $nets] $length]
    foreach net $nets {
        puts [format "  %-48s %4d pins %6.0f um" [$net getName] [$net getITermCount] [net_hpwl $net]]
    }
}

report_wns
report_tns
path_wire
path_wire -from [get_cells u_fitter.u_em.step13_variance*] -to [get_cells {u_fitter.u_em.step14_* u_fitter.u_em.log_p_file*}]
path_wire -from [get_cells u_fitter.u_em.u_mult_2.sum_row*] -to [get_cells u_fitter.u_em.u_mult_2.product*]
path_wire -from [get_cells u_fitter.u_em.acc_r*] -to [get_cells u_fitter.u_em.acc_r*]
