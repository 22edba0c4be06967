# scan enable and chain stitching by location

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc connect_scan_enable {} {
    set enable [port_net scan_en]
    set count 0
    foreach flop [scan_flops] {
        set pin [$flop findITerm SCE]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $enable
        incr count
    }
    puts "scan enable: $count flops on scan_en"
}

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock of [$flop getName] has no driver"
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL"} {
            error "clock of [$flop getName] passes [$inst getName], which is no buffer or clock gate"
        }
        set net [$source getNet]
    }
    error "clock of [$flop getName] is deeper than 64 cells"
}

# Splits each clock domain into its chains by height and runs a serpentine through each band.
# A synchronizer's first stage is stitched right ahead of its second stage, so it drives nothing else. The
# stages are given as lists of name parts, one pair for each kind of synchronizer.
proc stitch_chains {chains first_stages second_stages} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set stripe [expr {15 * $units}]

    set domains [dict create]
    foreach flop [scan_flops] {
        dict lappend domains [clock_root $flop] $flop
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $chains $clock]} {
            error "flops on $clock have no chain"
        }
    }

    foreach {clock numbers} $chains {
        if {![dict exists $domains $clock]} {
            error "no scan flop on $clock"
        }
        set second [dict create]
        foreach flop [dict get $domains $clock] {
            foreach second_stage $second_stages {
                if {[string first $second_stage [$flop getName]] >= 0} {
                    dict set second [$flop getName] $flop
                }
            }
        }
        set units_list {}
        foreach flop [dict get $domains $clock] {
            set name [$flop getName]
            set paired 0
            foreach first_stage $first_stages second_stage $second_stages {
                if {[string first $second_stage $name] >= 0} {
                    set partner [string map [list $second_stage $first_stage] $name]
                    if {[$block findInst $partner] ne "NULL"} {
                        set paired 1
                    }
                }
            }
            if {$paired} {
                continue
            }
            set members [list $flop]
            foreach first_stage $first_stages second_stage $second_stages {
                if {[string first $first_stage $name] >= 0} {
                    set partner [string map [list $first_stage $second_stage] $name]
                    if {![dict exists $second $partner]} {
                        error "$name has no second stage $partner on $clock"
                    }
                    lappend members [dict get $second $partner]
                }
            }
            lassign [$flop getLocation] x y
            lappend units_list [list $x $y $members]
        }

        set units_list [lsort -integer -index 1 $units_list]
        set total 0
        foreach unit $units_list {
            incr total [llength [lindex $unit 2]]
        }
        set count [llength $numbers]
        set band_index 0
        set band {}
        set taken 0
        set bands {}
        foreach unit $units_list {
            lappend band $unit
            incr taken [llength [lindex $unit 2]]
            if {$band_index < $count - 1 && $taken >= ($band_index + 1) * $total / $count} {
                lappend bands $band
                set band {}
                incr band_index
            }
        }
        lappend bands $band

        foreach number $numbers band $bands {
            set keyed {}
            foreach unit $band {
                lassign $unit x y members
                set row [expr {$y / $stripe}]
                set key [expr {$row % 2 ? $x : -$x}]
                lappend keyed [list $row $key $members]
            }
            set keyed [lsort -integer -index 1 $keyed]
            set keyed [lsort -integer -index 0 $keyed]
            set previous [port_net "scan_in\[$number\]"]
            set length 0
            foreach unit $keyed {
                foreach flop [lindex $unit 2] {
                    set pin [$flop findITerm SCD]
                    if {[$pin getNet] ne "NULL"} {
                        $pin disconnect
                    }
                    $pin connect $previous
                    set previous [[$flop findITerm Q] getNet]
                    if {$previous eq "NULL"} {
                        set previous [odb::dbNet_create $block "scan_chain${number}_$length"]
                        [$flop findITerm Q] connect $previous
                    }
                    incr length
                }
            }
            set out [$block findBTerm "scan_out\[$number\]"]
            set tied [$out getNet]
            $out disconnect
            $out connect $previous
            if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tied
            }
            puts "scan chain $number on $clock: $length flops"
        }
    }
}
