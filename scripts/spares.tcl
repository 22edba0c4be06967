# spare cells and revision tie pairs of one level, listed and checked

set flow_root [file normalize [file dirname [info script]]/..]
source $flow_root/flow/$::env(BLOCK)/setup.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc fault {message} {
    global faults
    incr faults
    if {$faults <= 20} {
        puts "fault: $message"
    }
}

proc microns {value} {
    return [format %.2f [expr {$value / $::units}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
            }
        }
    }
    return $loads
}

# The clock port behind a net, reached through buffers alone, or "" where a gate, a tie or nothing drives it.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# masters by kind, and the tie cell that each kind's inputs go to
set masters {
    low sg13g2_tielo high sg13g2_tiehi inv sg13g2_inv_* nand2 sg13g2_nand2_* nor2 sg13g2_nor2_*
    a21oi sg13g2_a21oi_* mux2 sg13g2_mux2_* buf sg13g2_buf_* flop sg13g2_dfrbp_*
}

# spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
        dict set clusters $cluster $kind $inst
    }
}

set channel [open $::env(OUT)/$::env(BLOCK).txt w]
puts $channel "spare cells of $::env(BLOCK) in [file tail $::env(ODB)], places in um (lower left)"
puts $channel [format "%-7s %-20s %-16s %9s %9s %-7s %s" cluster cell master x y status inputs]
set cells 0
foreach cluster [lsort -integer [dict keys $clusters]] {
    set kinds [dict get $clusters $cluster]
    foreach kind [dict keys $masters] {
        if {![dict exists $kinds $kind]} {
            fault "cluster $cluster has no $kind"
        }
    }
    foreach kind [lsort [dict keys $kinds]] {
        set inst [dict get $kinds $kind]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        incr cells
        if {![dict exists $masters $kind] || ![string match [dict get $masters $kind] $master]} {
            fault "$name is a $master"
        }
        if {![$inst isDoNotTouch]} {
            fault "$name is not dont_touch"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            fault "$name is [$inst getPlacementStatus]"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                if {$net eq "NULL"} {
                    fault "$name/$pin has no supply"
                }
            } elseif {$kind eq "flop" && $pin eq "CLK"} {
                # The spare flop sits on a leaf of the core clock tree, so a fix that uses it adds no load there.
                if {$net eq "NULL" || [clock_port $net] ne "core_clk"} {
                    fault "$name/CLK is not on the core clock"
                    lappend inputs CLK=[expr {$net eq "NULL" ? "open" : [$net getName]}]
                } else {
                    lappend inputs CLK=[$net getName]
                }
            } elseif {[$iterm isInputSignal]} {
                set tie NULL
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal]} {
                            set tie [$driver getInst]
                        }
                    }
                }
                if {$tie eq "NULL" || ![string match sg13g2_tie* [[$tie getMaster] getName]]
                        || ![string match spare_${cluster}_* [$tie getName]]} {
                    fault "$name/$pin is not tied by its cluster"
                    lappend inputs $pin=open
                } else {
                    lappend inputs $pin=[$tie getName]
                }
            } elseif {$kind ni {low high} && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                fault "$name/$pin drives [llength [$net getITerms]] pins"
            }
        }
        if {$kind in {low high}} {
            set loads [llength [loads_of [output_net $inst]]]
            if {$loads > 8} {
                fault "$name drives $loads inputs"
            }
            set inputs "$loads loads"
        }
        lassign [$inst getLocation] x y
        puts $channel [format "%-7s %-20s %-16s %9s %9s %-7s %s" $cluster $name $master [microns $x] [microns $y] \
            [$inst getPlacementStatus] [join $inputs " "]]
    }
}

# spares on no row, or on a macro or a blockage
foreach cluster [dict keys $clusters] {
    dict for {kind inst} [dict get $clusters $cluster] {
        set box [$inst getBBox]
        set covered 0
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin]
                    && [$box yMax] <= [$area yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            fault "[$inst getName] lies on no row"
        }
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                fault "[$inst getName] lies on a blockage"
            }
        }
    }
}

# revision tie pairs
puts $channel ""
puts $channel "tie pairs of $::env(BLOCK)"
puts $channel [format "%-40s %-8s %-8s %9s %9s %6s  %s" pair used unused x y gap load]
set pairs 0
foreach pattern $tie_pairs {
    foreach high [$block getInsts] {
        if {![string match $pattern.u_high [$high getName]]} {
            continue
        }
        set prefix [string range [$high getName] 0 end-7]
        set low [$block findInst $prefix.u_low]
        incr pairs
        if {$low eq "NULL"} {
            fault "$prefix has no u_low"
            continue
        }
        set high_loads [loads_of [output_net $high]]
        set low_loads [loads_of [output_net $low]]
        if {([llength $high_loads] > 0) == ([llength $low_loads] > 0)} {
            fault "$prefix: u_high drives [llength $high_loads] and u_low [llength $low_loads] inputs"
            continue
        }
        lassign [expr {[llength $high_loads] ? [list $high $low $high_loads] : [list $low $high $low_loads]}] used unused loads
        foreach inst [list $high $low] {
            if {![$inst isDoNotTouch]} {
                fault "[$inst getName] is not dont_touch"
            }
            set net [output_net $inst]
            if {$net eq "NULL" || ![$net isDoNotTouch]} {
                fault "[$inst getName] has no dont_touch net"
            }
        }
        set used_box [$used getBBox]
        set unused_box [$unused getBBox]
        set gap [expr {max([$unused_box xMin] - [$used_box xMax], [$used_box xMin] - [$unused_box xMax])}]
        if {[$used_box yMin] != [$unused_box yMin] || $gap != 0} {
            fault "$prefix: the cells do not abut ([microns $gap] um apart in x)"
        }
        lassign [$used getLocation] x y
        puts $channel [format "%-40s %-8s %-8s %9s %9s %6s  %s" $prefix [lindex [split [$used getName] .] end] \
            [lindex [split [$unused getName] .] end] [microns $x] [microns $y] [microns $gap] [join $loads " "]]
    }
}
close $channel

if {[dict size $clusters] == 0} {
    fault "no spare cells"
}
if {[llength $tie_pairs] && $pairs == 0} {
    fault "no tie pair matches $tie_pairs"
}
if {$faults} {
    puts "$::env(BLOCK): $faults faults"
    exit 1
}
puts "$::env(BLOCK): [dict size $clusters] clusters, $cells spare cells, $pairs tie pairs"
