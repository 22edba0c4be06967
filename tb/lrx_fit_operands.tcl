# Proof that lrx_fit_em with its multiplier operands registered after their selects equals the one of
# release 1.0 (commit d30d916), whose operands were an AND-OR of registered selects and stage registers.
# Run from the project root, in a clone that holds that commit: yosys -c tb/lrx_fit_operands.tcl
# REFERENCE names another commit of the old form, BREAK=1 feeds the proof a wrong operand, which must fail.

set out build/formal
file mkdir $out
set reference d30d916
if {[info exists ::env(REFERENCE)]} {
    set reference $::env(REFERENCE)
}

# The old fitter modules under names of their own. The adder and the tables are shared.
foreach name {lrx_fit_mult lrx_fit_em} {
    if {[catch {exec git show $reference:rtl/$name.sv} text]} {
        error "no rtl/$name.sv at $reference: $text"
    }
    regsub -all {\mlrx_fit_(mult|em)\M} $text {&_gold} text
    set channel [open $out/${name}_gold.sv w]
    puts $channel $text
    close $channel
}

# the new modules, or with BREAK set, one where offset 10's term of M1's first operand reads the old stage
set gate_em rtl/lrx_fit_em.sv
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    set channel [open rtl/lrx_fit_em.sv]
    set text [read $channel]
    close $channel
    set count [regsub {\{16\{select_10_next\}\} & step9_offset\)} $text {{16{select_10_next}} \& step10_offset)} text]
    if {$count != 1} {
        error "the broken copy did not change one term ($count)"
    }
    set gate_em $out/lrx_fit_em_broken.sv
    set channel [open $gate_em w]
    puts $channel $text
    close $channel
}

yosys read_slang rtl/lrx_fit_adder.sv rtl/lrx_fit_exp_rom.sv rtl/lrx_fit_recip_rom.sv \
    $out/lrx_fit_mult_gold.sv $out/lrx_fit_em_gold.sv rtl/lrx_fit_mult.sv $gate_em \
    --top lrx_fit_em_gold --top lrx_fit_em
yosys proc
# both tops stay through the flatten
yosys setattr -mod -unset top
yosys flatten
yosys memory
yosys opt_clean

# In operation, with the reset released. While the reset is low, the old selects read their reset values at
# once, whereas the new operand registers take them at the next edge; after a reset that spans an edge both
# hold the same operands (see the unit's description), which the bench's reset runs exercise.
foreach module {lrx_fit_em_gold lrx_fit_em} {
    yosys delete -port $module/core_rst_n
    yosys connect -set core_rst_n 1'b1 $module
}
yosys opt_clean
yosys async2sync

# Equivalence of every output and matched flip-flop, by induction over six cycles. The four delay lines
# that lost their last stage to the operand registers are kept out of the matching, since their names
# stand for memories of different depths; they are matched through the values that they feed.
set blacklist [open $out/operands_names.txt w]
puts $blacklist [join {{r_delay[0]} {seed_delay[0]} {correction_delay[0]} {share_delay[0]}} "\n"]
close $blacklist
yosys equiv_make -blacklist $out/operands_names.txt lrx_fit_em_gold lrx_fit_em equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 6
yosys equiv_induct -seq 6
file delete $out/operands_status.txt
yosys tee -o $out/operands_status.txt equiv_status
yosys equiv_status -assert
