# scan chains of one level, traced from scan_in to scan_out, with the netlist and the bench's wrapper

set out_dir $::env(OUT)
file mkdir $out_dir
read_db $::env(ODB)
set block [ord::get_db_block]
write_verilog $out_dir/netlist.v

# chains of hardened partitions, from their own trace
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
    foreach {master file} $::env(PARTITION_CHAINS) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[llength $line] >= 3} {
                lassign $line chain length inverted
                dict set partition_chains $master $chain [list $length $inverted]
            }
        }
        close $channel
    }
}

proc bus_index {name} {
    if {![regexp {^\w+\[(\d+)\]$} $name -> index]} {
        error "$name is no bit of a bus"
    }
    return $index
}

# Every continuation of a chain from a net: a scan input, a partition's scan input or a scan output port.
# Buffers and inverters are followed, because repair may have put them on the scan path.
proc scan_loads {net inverted {depth 0}} {
    if {$depth > 32} {
        error "net [$net getName] is behind more than 32 buffers"
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
            lappend loads [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*} $pin]} {
            lappend loads [list partition $iterm $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master] || [regexp {^sg13g2_inv_} $master]} {
            set flip [regexp {^sg13g2_inv_} $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
        lappend scan_ins [list [bus_index [$bterm getName]] $bterm]
    }
}
if {![llength $scan_ins]} {
    error "no scan_in port"
}
set scan_ins [lsort -integer -index 0 $scan_ins]

# chain walk
set on_chain [dict create]
set chains {}
set faults 0
foreach entry $scan_ins {
    lassign $entry chain bterm
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set end ""
    set parts {}
    while {$end eq ""} {
        if {$net eq "NULL"} {
            puts "chain $chain: open after $length flops"
            set end open
            break
        }
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            puts "chain $chain: [llength $loads] continuations on net [$net getName] after $length flops"
            set end open
            break
        }
        lassign [lindex $loads 0] kind object inverted
        switch $kind {
            port {
                set end [bus_index [$object getName]]
            }
            flop {
                set name [$object getName]
                if {[dict exists $on_chain $name]} {
                    puts "chain $chain: $name is met twice"
                    set end loop
                    break
                }
                dict set on_chain $name $chain
                incr length
                set net [[$object findITerm Q] getNet]
            }
            partition {
                set inst [$object getInst]
                set master [[$inst getMaster] getName]
                set inner [bus_index [[$object getMTerm] getName]]
                if {![dict exists $partition_chains $master $inner]} {
                    error "no trace of chain $inner of $master"
                }
                lassign [dict get $partition_chains $master $inner] inner_length inner_inverted
                incr length $inner_length
                set inverted [expr {$inverted ^ $inner_inverted}]
                lappend parts "[$inst getName].$inner"
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            }
        }
    }
    if {$end ne $chain} {
        puts "chain $chain: ends at '$end', not at scan_out\[$chain\]"
        incr faults
    }
    lappend chains [list $chain $length $inverted $end $parts]
}

# Flops left off the chains. The spare flops (spare_N_flop) are plain flops with tied data and reset, added
# after stitching, so they are counted apart.
set scan_flops 0
set off_chain 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_\d+_flop$} [$inst getName]] && [string match sg13g2_df* $master]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr off_chain
            if {$off_chain <= 10} {
                puts "off every chain: [$inst getName]"
            }
        }
    } elseif {[string match sg13g2_df* $master]} {
        puts "no scan flop: [$inst getName] ($master)"
        incr faults
    }
}
if {$off_chain} {
    puts "$off_chain of $scan_flops scan flops are on no chain"
    incr faults
}

set channel [open $out_dir/chains.txt w]
foreach entry $chains {
    lassign $entry chain length inverted end parts
    puts $channel [list $chain $length $inverted $end {*}$parts]
    puts [format "chain %2d: %5d flops%s%s" $chain $length [expr {$inverted ? ", inverted" : ""}] \
        [expr {[llength $parts] ? " through [join $parts {, }]" : ""}]]
}
close $channel

# The bench's wrapper: every clock port on the test clock, resets released, scan_en and test_mode at 1,
# other inputs at 0.
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set width 1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        set width [expr {$index + 1}]
    }
    if {[dict exists $ports $base]} {
        set width [expr {max($width, [lindex [dict get $ports $base] 1])}]
    }
    dict set ports $base [list [$bterm getIoType] $width]
}
set connections {}
dict for {name entry} $ports {
    lassign $entry direction width
    if {$direction eq "OUTPUT"} {
        set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
    } elseif {[string match *clk* $name]} {
        set value test_clock
    } elseif {[string match *rst_n* $name] || $name eq "presetn" || $name in {scan_en test_mode}} {
        set value "1'b1"
    } elseif {$name eq "scan_in"} {
        set value scan_in
    } else {
        set value "'0"
    }
    lappend connections "        .$name\($value\)"
}
set chain_count [llength $chains]
set channel [open $out_dir/dut.sv w]
puts $channel "module scan_shift_dut ("
puts $channel "    input logic test_clock,"
puts $channel "    input logic \[[expr {$chain_count - 1}]:0\] scan_in,"
puts $channel "    output logic \[[expr {$chain_count - 1}]:0\] scan_out"
puts $channel ");"
puts $channel "    [$block getName] level ("
puts $channel [join $connections ",\n"]
puts $channel "    );"
puts $channel "endmodule"
close $channel

if {$faults} {
    puts "trace: $faults faults"
    exit 1
}
puts "trace: $chain_count chains, $scan_flops scan flops of [$block getName] on them, $spare_flops spare flops apart"
