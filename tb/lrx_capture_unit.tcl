# Proof that lrx_capture with its history replaced by the shift history of release 1.4 equals the capture
# of release 1.4 (commit ced73bc). Run from the project root, in a clone that holds that commit:
# yosys -c tb/lrx_capture_unit.tcl. REFERENCE names another commit, BREAK=1 feeds the proof a capture that
# reads the history one word too old, which must fail.
#
# Together with tb/lrx_capture_history.tcl, which proves the pointer history equal to the shift history at
# every age written since the last reset, this proves the new capture equal to release 1.4's in every cycle
# in which the history is read at such an age. Entries that were not written since the reset hold older
# words in both, but not the same ones. By our reading of the RTL the capture reads them only between a
# core reset and word 0 of the next record, while write_valid is low, so write_data (loaded every cycle) can
# differ there and no other output can.

set out build/formal
file mkdir $out
set reference ced73bc
if {[info exists ::env(REFERENCE)]} {
    set reference $::env(REFERENCE)
}

if {[catch {exec git show $reference:rtl/lrx_capture.sv} text]} {
    error "no rtl/lrx_capture.sv at $reference: $text"
}
regsub -all {\mlrx_capture\M} $text {&_gold} text
set channel [open $out/lrx_capture_unit_gold.sv w]
puts $channel $text
close $channel

# the new capture on the shift history
set channel [open rtl/lrx_capture.sv]
set text [read $channel]
close $channel
set count [regsub {\mlrx_capture_history u_history\M} $text {lrx_capture_history_shift u_history} text]
if {$count != 1} {
    error "the capture's history was not replaced ($count)"
}
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    set count [regsub {\.read_age   \(lag_now\)} $text {.read_age   (lag_now + 3'd1)} text]
    if {$count != 1} {
        error "the broken copy did not change one line ($count)"
    }
}
set channel [open $out/lrx_capture_unit.sv w]
puts $channel $text
close $channel

yosys read_slang tb/lrx_clock_gate_model.sv tb/lrx_capture_history_shift.sv $out/lrx_capture_unit_gold.sv \
    $out/lrx_capture_unit.sv --top lrx_capture_gold --top lrx_capture
yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys memory

# The history registers get the release's name, so that they are matched and the induction can assume
# them equal.
yosys cd lrx_capture
yosys rename {u_history.history[0]} {history[0]}
yosys cd

# Functional mode only, as in the proofs of the lane's clock gates. Scan shift loads every flip-flop from
# the chain with the gates held open, and the scan flush simulation covers it.
foreach name {lrx_capture_gold lrx_capture} {
    yosys delete -port $name/scan_en
    yosys connect -set scan_en 1'b0 $name
}

# Reset held released. The reset branches are the same lines in both units, and the shift history has no
# reset. The pointer's reset is in the history proof.
foreach name {lrx_capture_gold lrx_capture} {
    yosys delete -port $name/core_rst_n
    yosys connect -set core_rst_n 1'b1 $name
}
yosys opt_clean
yosys async2sync

# Every clock becomes an input sampled on a global step, so a gated clock's edge is seen as the latch and
# AND make it.
yosys clk2fflogic
yosys opt_clean

# equivalence of every output and matched flip-flop, by induction over four steps
yosys equiv_make lrx_capture_gold lrx_capture equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
file delete $out/capture_unit_status.txt
yosys tee -o $out/capture_unit_status.txt equiv_status
yosys equiv_status -assert
