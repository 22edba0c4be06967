# Proof that bits 22 to 31 of the fitter's P accumulators reach no output of lrx_fit_em
# Run from the project root, in a clone that holds commit 8f93992: yosys -c tb/lrx_fit_p_cone.tcl

set out build/formal
file mkdir $out

# The module of release 1.3 (commit 8f93992) is read, before its result files were put behind clock gates.
# The gates leave the accumulators and their cone as they were, and tb/lrx_top_gates.tcl shows the present
# module equal to this one. A proof on the gated module itself needs clk2fflogic, which doubles the steps of
# every cycle, and at two steps it leaves 51 nets unproven after nine minutes.
if {[catch {exec git show 8f93992:rtl/lrx_fit_em.sv} text]} {
    error "no rtl/lrx_fit_em.sv at 8f93992: $text"
}
set channel [open $out/lrx_fit_em_release.sv w]
puts $channel $text
close $channel

# design, from a start of zeros
yosys read_slang rtl/lrx_fit_adder.sv rtl/lrx_fit_exp_rom.sv rtl/lrx_fit_recip_rom.sv \
    rtl/lrx_fit_mult.sv $out/lrx_fit_em_release.sv --top lrx_fit_em
yosys hierarchy -top lrx_fit_em
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys async2sync
yosys setundef -zero -init
yosys splitnets -format _ w:acc_p* w:high_p_carried w:next_p

# copy with free upper bits
# The cut bits, and the increment and sum bits that they feed, differ between
# the copies by construction, so they are kept out of the matching.
set low 22
set names {}
foreach stage {0 1 2 3} {
    for {set bit $low} {$bit < 32} {incr bit} {
        lappend names "acc_p\[$stage\]_$bit"
    }
}
for {set bit [expr {$low - 16}]} {$bit < 16} {incr bit} {
    lappend names "high_p_carried_$bit"
}
for {set bit $low} {$bit < 32} {incr bit} {
    lappend names "next_p_$bit"
}
set blacklist [open $out/p_cone_names.txt w]
puts $blacklist [join $names "\n"]
close $blacklist

yosys copy lrx_fit_em lrx_fit_em_cut
foreach stage {0 1 2 3} {
    for {set bit $low} {$bit < 32} {incr bit} {
        yosys cutpoint "lrx_fit_em_cut/w:acc_p?${stage}?_$bit"
    }
}
yosys select -assert-count [expr {4 * (32 - $low)}] {lrx_fit_em_cut/t:$anyseq}

# equivalence by induction over every matched net and flip-flop
yosys equiv_make -blacklist $out/p_cone_names.txt lrx_fit_em lrx_fit_em_cut equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -o $out/p_cone_status.txt equiv_status
yosys equiv_status -assert
