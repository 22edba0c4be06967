# Proof that the threshold with its pointer delay lines, each taken as the shift line that it replaces, equals
# the threshold of release 1.4 (commit ced73bc). With tb/lrx_delay_line.tcl, which proves the pointer line
# equal to the shift line once the line has been filled, this shows the threshold equal to release 1.4's,
# because the threshold takes nothing from a line before it has been filled. Run from the project root, in a
# clone that holds that commit: yosys -c tb/lrx_threshold_lines.tcl. REFERENCE names another commit, and
# BREAK=1 reads the shift line one entry early, which must fail.

set out build/formal
file mkdir $out
set reference ced73bc
if {[info exists ::env(REFERENCE)]} {
    set reference $::env(REFERENCE)
}

if {[catch {exec git show $reference:rtl/lrx_threshold.sv} text]} {
    error "no rtl/lrx_threshold.sv at $reference: $text"
}
regsub -all {\mlrx_threshold\M} $text {&_gold} text
set channel [open $out/lrx_threshold_gold.sv w]
puts $channel $text
close $channel

# the threshold of rtl/ on shift lines
set channel [open rtl/lrx_threshold.sv]
set text [read $channel]
close $channel
set count [regsub -all {\mlrx_delay_line\M} $text {&_shift} text]
if {$count != 2} {
    error "the threshold does not have two delay lines ($count)"
}
set channel [open $out/lrx_threshold_shift.sv w]
puts $channel $text
close $channel

set line tb/lrx_delay_line_shift.sv
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    set channel [open $line]
    set text [read $channel]
    close $channel
    set count [regsub {assign oldest = line\[DEPTH-1\];} $text {assign oldest = line[DEPTH-2];} text]
    if {$count != 1} {
        error "the broken copy did not change the line ($count)"
    }
    set line $out/lrx_delay_line_shift_broken.sv
    set channel [open $line w]
    puts $channel $text
    close $channel
}

yosys read_slang tb/lrx_clock_gate_model.sv rtl/lrx_thr_divider.sv $line $out/lrx_threshold_gold.sv \
    $out/lrx_threshold_shift.sv --top lrx_threshold_gold --top lrx_threshold
yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys memory

# The lines, their gates and gated clocks take the release's names, so that equiv_make pairs them.
yosys cd lrx_threshold
foreach {name release} {
    u_sample_line.line[0] word_sum_line[0]
    u_sample_line.line_clk sample_line_clk
    u_sample_line.u_line_gate.enable_latch u_sample_line_gate.enable_latch
    u_deviation_line.line[0] deviation_line[0]
    u_deviation_line.line_clk deviation_line_clk
    u_deviation_line.u_line_gate.enable_latch u_deviation_line_gate.enable_latch
} {
    yosys rename $name $release
}
yosys cd

# functional mode with the reset held released, as in tb/lrx_lane_gates.tcl
foreach name {lrx_threshold_gold lrx_threshold} {
    yosys delete -port $name/scan_en
    yosys connect -set scan_en 1'b0 $name
    yosys delete -port $name/core_rst_n
    yosys connect -set core_rst_n 1'b1 $name
}
yosys opt_clean
yosys async2sync
yosys clk2fflogic
yosys opt_clean

# equivalence of every output and matched flip-flop, by induction over four steps
yosys equiv_make lrx_threshold_gold lrx_threshold equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
file delete $out/threshold_lines_status.txt
yosys tee -o $out/threshold_lines_status.txt equiv_status
yosys equiv_status -assert
