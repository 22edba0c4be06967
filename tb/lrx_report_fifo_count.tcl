# Proof that the report FIFO with its pop-lagged count equals the one that added and subtracted 1 from its
# level register, as it stood before the review's finding F4 (commit f31a65a). Run from the project root, in
# a clone that holds that commit: yosys -c tb/lrx_report_fifo_count.tcl. GATE_REFERENCE=d30d916 compares the
# FIFO of release 1.0, which kept level + 1 and level - 1 in registers, instead of the current one; the two
# runs together show the current FIFO equal to release 1.0's. BREAK=1 feeds the proof a copy whose full flag
# ignores the pop, and BREAK=word one that writes a wrong word into its SRAMs; both must fail.

set out build/formal
file mkdir $out
set reference f31a65a
if {[info exists ::env(REFERENCE)]} {
    set reference $::env(REFERENCE)
}

if {[catch {exec git show $reference:rtl/lrx_report_fifo.sv} text]} {
    error "no rtl/lrx_report_fifo.sv at $reference: $text"
}
regsub -all {\mlrx_report_fifo\M} $text {&_gold} text
set channel [open $out/lrx_report_fifo_gold.sv w]
puts $channel $text
close $channel

set gate rtl/lrx_report_fifo.sv
if {[info exists ::env(GATE_REFERENCE)]} {
    if {[catch {exec git show $::env(GATE_REFERENCE):rtl/lrx_report_fifo.sv} text]} {
        error "no rtl/lrx_report_fifo.sv at $::env(GATE_REFERENCE): $text"
    }
    set gate $out/lrx_report_fifo_gate.sv
    set channel [open $gate w]
    puts $channel $text
    close $channel
}
if {[info exists ::env(BREAK)] && $::env(BREAK) in {1 word}} {
    set channel [open $gate]
    set text [read $channel]
    close $channel
    if {$::env(BREAK) eq "1"} {
        set count [regsub {wr_ready <= !\(pop \? full_popped : full_kept\);} $text {wr_ready <= !full_kept;} text]
    } else {
        set count [regsub {\.write_data +\((write_data_q\[32\*half \+: 32\])\)} $text {.write_data (\1 ^ 32'd1)} text]
    }
    if {$count != 1} {
        error "the broken copy did not change the FIFO ($count)"
    }
    set gate $out/lrx_report_fifo_broken.sv
    set channel [open $gate w]
    puts $channel $text
    close $channel
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
yosys read_slang rtl/lrx_sram_2p_256x32.sv $out/lrx_report_fifo_gold.sv $gate \
    --top lrx_report_fifo_gold --top lrx_report_fifo
yosys proc
yosys setattr -mod -unset top
yosys flatten
# The SRAMs go. Their read data becomes an input that both copies share, and what they are fed becomes an
# output first, because the registers that drive their pins have no other load and would be swept away.
foreach pin {write_enable write_addr write_data read_enable read_addr} {
    yosys expose w:*u_sram.$pin
}
yosys delete t:RM_IHPSG13_2P_256x32_c2_bm_bist
yosys expose -input w:read_data
yosys opt_clean
yosys async2sync

# equivalence of every output and matched flip-flop, by induction over four cycles
yosys equiv_make lrx_report_fifo_gold lrx_report_fifo equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
file delete $out/fifo_count_status.txt
yosys tee -o $out/fifo_count_status.txt equiv_status
yosys equiv_status -assert
