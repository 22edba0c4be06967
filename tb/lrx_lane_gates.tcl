# Proof that a lane unit with its enable-loaded registers behind clock gates equals the unit of release 1.2
# (commit 216ae9d). Run from the project root, in a clone that holds that commit:
# MODULE=lrx_capture yosys -c tb/lrx_lane_gates.tcl, likewise for lrx_marker_align, lrx_readout, lrx_elastic,
# lrx_threshold and the whole lrx_lane. REFERENCE names another commit, GATE_REFERENCE reads the gated units
# from a commit instead of rtl/, and BREAK=1 feeds the proof a gate with a wrong enable, which must fail.

set out build/formal
file mkdir $out
set reference 216ae9d
if {[info exists ::env(REFERENCE)]} {
    set reference $::env(REFERENCE)
}
if {![info exists ::env(MODULE)]} {
    error "MODULE names the unit to prove"
}
set module $::env(MODULE)

# per unit: the shared modules it instantiates, its reset ports, and the broken copy's edit
set units [list $module]
set break_unit $module
set macros {}
switch -- $module {
    lrx_capture {
        set shared {}
        set resets {core_rst_n}
        set pattern {\.enable      \(word_valid\)}
        set broken {.enable      (dsp_valid)}
    }
    lrx_marker_align {
        set shared {}
        set resets {core_rst_n}
        set pattern {\.enable      \(send_word && !started\)}
        set broken {.enable      (send_word)}
    }
    lrx_readout {
        set shared {}
        set resets {core_rst_n}
        set pattern {\.enable      \(read_valid_pins\)}
        set broken {.enable      (read_valid_sram)}
    }
    lrx_elastic {
        set shared {rtl/lrx_sync.sv}
        set resets {rx_rst_n core_rst_n}
        set pattern {\.enable      \(load\)}
        set broken {.enable      (!empty)}
    }
    lrx_threshold {
        set shared {rtl/lrx_delay_line.sv rtl/lrx_thr_divider.sv}
        set resets {core_rst_n}
        set pattern {\.enable      \(sample_real \|\| !core_rst_n\)}
        set broken {.enable      (input_valid || !core_rst_n)}
    }
    lrx_lane {
        set units {lrx_elastic lrx_marker_align lrx_threshold lrx_capture lrx_readout lrx_lane}
        set shared {rtl/lrx_sync.sv rtl/lrx_reset_sync.sv rtl/lrx_delay_line.sv rtl/lrx_thr_divider.sv \
            rtl/lrx_correlator.sv rtl/lrx_sram_1p_256x48.sv}
        set resets {rx_rst_n core_rst_n}
        set break_unit lrx_capture
        set pattern {\.enable      \(word_valid\)}
        set broken {.enable      (dsp_valid)}
        set macros {RM_IHPSG13_1P_256x48_c2_bm_bist}
    }
    default {
        error "no proof set up for $module"
    }
}

# the release's units under names of their own
set gold_files {}
foreach unit $units {
    if {[catch {exec git show $reference:rtl/$unit.sv} text]} {
        error "no rtl/$unit.sv at $reference: $text"
    }
    foreach name $units {
        regsub -all "\\m${name}\\M" $text {&_gold} text
    }
    if {$unit eq $module} {
        set gold_test [regexp {\mscan_en\M} $text]
    }
    set channel [open $out/${unit}_gold.sv w]
    puts $channel $text
    close $channel
    lappend gold_files $out/${unit}_gold.sv
}

set gate_files {}
foreach unit $units {
    set gate_file($unit) rtl/$unit.sv
    if {[info exists ::env(GATE_REFERENCE)]} {
        if {[catch {exec git show $::env(GATE_REFERENCE):rtl/$unit.sv} text]} {
            error "no rtl/$unit.sv at $::env(GATE_REFERENCE): $text"
        }
        set gate_file($unit) $out/${unit}_gate.sv
        set channel [open $gate_file($unit) w]
        puts $channel $text
        close $channel
    }
    lappend gate_files $gate_file($unit)
}
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    set break_file $gate_file($break_unit)
    set channel [open $break_file]
    set text [read $channel]
    close $channel
    set count [regsub $pattern $text $broken text]
    if {$count != 1} {
        error "the broken copy did not change one line ($count)"
    }
    set channel [open $out/${break_unit}_broken.sv w]
    puts $channel $text
    close $channel
    set gate_files [lsearch -all -inline -not -exact $gate_files $break_file]
    lappend gate_files $out/${break_unit}_broken.sv
}

foreach macro $macros {
    yosys read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
# The kit's gate cell has no model that Yosys reads, so both units take its latch and AND.
yosys read_slang tb/lrx_clock_gate_model.sv {*}$shared {*}$gold_files {*}$gate_files \
    --top ${module}_gold --top $module
yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys memory

# The window SRAMs go. Their read data becomes an input that both copies share, and what they are fed
# becomes an output, so that the write path stays in the comparison.
foreach macro $macros {
    foreach pin {mem_enable write_enable read_enable addr write_data} {
        yosys expose w:u_bank*.$pin
    }
    yosys delete t:$macro
    yosys expose -input w:u_bank*.read_data
}

# Functional mode only. Scan shift loads every flip-flop from the chain with the gates held open, and
# the scan flush simulation covers it. The release's capture, marker alignment and readout had no gates
# and so no scan_en.
set tested [list $module]
if {$gold_test} {
    lappend tested ${module}_gold
}
foreach name $tested {
    yosys delete -port $name/scan_en
    yosys connect -set scan_en 1'b0 $name
}
if {$module eq "lrx_lane"} {
    foreach name [list ${module}_gold $module] {
        yosys delete -port $name/test_mode
        yosys connect -set test_mode 1'b0 $name
    }
}

# Resets held released. The reset branches are the same lines in both units and clear the same
# registers asynchronously, whatever the clock gates do, and the bench's reset runs cover them. Held
# released, the reset term of the threshold's sum gates drops out and their enables are compared as the
# release loaded the sums.
foreach name [list ${module}_gold $module] {
    foreach reset $resets {
        yosys delete -port $name/$reset
        yosys connect -set $reset 1'b1 $name
    }
}
yosys opt_clean
yosys async2sync

# Every clock becomes an input sampled on a global step, so a gated clock's edge is seen as the
# latch and AND make it.
yosys clk2fflogic
yosys opt_clean

# equivalence of every output and matched flip-flop, by induction over four steps
yosys equiv_make ${module}_gold $module equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
file delete $out/${module}_gates_status.txt
yosys tee -o $out/${module}_gates_status.txt equiv_status
yosys equiv_status -assert
