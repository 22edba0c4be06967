# Proof that a top module with its clock gates equals the one of release 1.3 (commit 8f93992)
# Run from the project root: MODULE=lrx_apb_regs yosys -c tb/lrx_top_gates.tcl
# BREAK=1 feeds the proof a copy with one wrong gate enable, which must fail.

set out build/formal
file mkdir $out
set reference 8f93992
if {![info exists ::env(MODULE)]} {
    error "MODULE names the module to prove"
}
set module $::env(MODULE)

# sources of each proved module, the changed ones last, and the break of each
set gated {lrx_event_counter lrx_apb_regs lrx_deskew lrx_fit_init lrx_fit_em lrx_fitter lrx_report_fifo}
set fit_units {lrx_fit_adder lrx_fit_exp_rom lrx_fit_recip_rom lrx_fit_mult}
array set sources [list \
    lrx_event_counter {lrx_event_counter} \
    lrx_apb_regs    {lrx_sync lrx_tie_bit lrx_event_counter lrx_apb_regs} \
    lrx_deskew      {lrx_deskew} \
    lrx_fit_init    {lrx_fit_init} \
    lrx_fit_em      [concat $fit_units lrx_fit_em] \
    lrx_fitter      [concat $fit_units lrx_fit_init lrx_fit_em lrx_fitter] \
    lrx_report_fifo {lrx_sram_2p_256x32 lrx_report_fifo} \
]
array set breaks {
    lrx_event_counter {lrx_event_counter {\.enable      \(clear \| \(\|events\) \| !rst_n\)} {.enable      (|events | !rst_n)}}
    lrx_apb_regs    {lrx_apb_regs {\.enable      \(exec_write \|\| !core_rst_n\)} {.enable      (exec || !core_rst_n)}}
    lrx_deskew      {lrx_deskew {\.enable      \(dequeue \|\| tpl_valid \|\| enqueue\)} {.enable      (dequeue || enqueue)}}
    lrx_fit_init    {lrx_fit_init {\.enable      \(candidate\)} {.enable      (candidate \&\& count != 3'd4)}}
    lrx_fit_em      {lrx_fit_em {\.enable      \(mstep_18\)} {.enable      (mstep_15)}}
    lrx_fitter      {lrx_fitter {\.enable      \(load_report\)} {.enable      (send_report)}}
    lrx_report_fifo {lrx_report_fifo {\.enable      \(move\)} {.enable      (move || pop)}}
}
if {![info exists sources($module)]} {
    error "no sources for $module"
}

# Release 1.2's copy of each gated module, renamed with a _gold suffix, and the present file, or a broken
# copy of it with BREAK set
set shared {}
set gold {}
set gate {}
foreach name $sources($module) {
    if {[lsearch $gated $name] < 0} {
        lappend shared rtl/$name.sv
        continue
    }
    if {[catch {exec git show $reference:rtl/$name.sv} text]} {
        error "no rtl/$name.sv at $reference: $text"
    }
    foreach renamed $gated {
        regsub -all "\\m$renamed\\M" $text "${renamed}_gold" text
    }
    set channel [open $out/${name}_gates_gold.sv w]
    puts $channel $text
    close $channel
    lappend gold $out/${name}_gates_gold.sv
    lappend gate rtl/$name.sv
}
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    lassign $breaks($module) name pattern replacement
    set channel [open rtl/$name.sv]
    set text [read $channel]
    close $channel
    set count [regsub $pattern $text $replacement text]
    if {$count != 1} {
        error "the broken copy did not change one enable ($count)"
    }
    set broken $out/${name}_gates_broken.sv
    set channel [open $broken w]
    puts $channel $text
    close $channel
    set gate [lreplace $gate end end $broken]
}

# The kit's gate cell is replaced by its latch and AND, the tie cells are read with their functions, and
# the report FIFO's SRAM cell is a black box on both sides.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$module eq "lrx_apb_regs"} {
    yosys read_liberty -ignore_miss_func -ignore_miss_data_latch $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
}
if {$module eq "lrx_report_fifo"} {
    yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}
yosys read_slang tb/lrx_clock_gate_model.sv {*}$shared {*}$gold {*}$gate --top ${module}_gold --top $module
yosys proc
yosys setattr -mod -unset top
yosys flatten
if {$module eq "lrx_apb_regs"} {
    yosys delete {sg13g2_*}
}
# Read registers stay outside the memories, so that both copies keep the register names that are matched.
yosys memory -nordff

# The SRAM's read data becomes an input that both copies share, and what it is fed becomes an output before
# the SRAM goes, because the registers at its pins would be swept away with it.
if {$module eq "lrx_report_fifo"} {
    foreach pin {write_enable write_addr write_data read_enable read_addr} {
        yosys expose w:*u_sram.$pin
    }
    yosys delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
    yosys expose -input w:read_data
}

# In operation, with every reset released. The gates leave each asynchronous reset as it was, on the same
# registers and independent of the clock, so only the clocked behaviour can differ. A free reset would be
# taken by async2sync at the next edge of each register's own clock, which a closed gate delays, and the
# copies would differ in a way that the silicon does not. Scan shift is left to the scan flush, so scan_en
# is held low.
array set resets {
    lrx_event_counter rst_n
    lrx_apb_regs      {core_rst_n preset_n}
    lrx_deskew        rst_n
    lrx_fit_init      core_rst_n
    lrx_fit_em        core_rst_n
    lrx_fitter        core_rst_n
    lrx_report_fifo   core_rst_n
}
foreach top [list ${module}_gold $module] {
    foreach port $resets($module) {
        yosys delete -port $top/$port
        yosys connect -set $port 1'b1 $top
    }
}
yosys delete -port $module/scan_en
yosys connect -set scan_en 1'b0 $module
yosys opt_clean
yosys async2sync
# gated clocks, and the gate latches, as logic of one global clock
yosys clk2fflogic
yosys opt_clean

# equivalence of every output and matched flip-flop, by induction
set depth 4
if {[info exists ::env(DEPTH)]} {
    set depth $::env(DEPTH)
}
yosys equiv_make ${module}_gold $module equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq $depth
yosys equiv_induct -seq $depth
file delete $out/gates_${module}_status.txt
yosys tee -o $out/gates_${module}_status.txt equiv_status
yosys equiv_status -assert
