# Proof that bits 22 to 31 of the fitter's P accumulators reach no output of lrx_fit_em
# Run from the project root: yosys -c tb/lrx_fit_p_cone.tcl

set out build/formal
file mkdir $out

# design, from a start of zeros
yosys read_slang rtl/lrx_fit_adder.sv rtl/lrx_fit_exp_rom.sv rtl/lrx_fit_recip_rom.sv \
    rtl/lrx_fit_mult.sv rtl/lrx_fit_em.sv --top lrx_fit_em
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
