# Proof that lrx_delay_line puts out what the threshold's shift line of release 1.4 put out at its last entry,
# once DEPTH words have been written since reset, at DEPTH 32 and widths 12 and 14. Run from the project root:
# yosys -c tb/lrx_delay_line.tcl. BREAK=1 loads the output register from the entry at the pointer, one before the
# right one, which must fail.
#
# Each width is proved by k-induction over four steps (task prove), with the relation between the two
# lines' entries and the output register's source asserted beside the output. A bounded run from reset over 72 steps, 36 clock cycles, looks
# for a counterexample trace as well (task reset), which a broken copy gives as soon as the line is full. A
# task that fails, is undecided or runs out of time stops the script.

set out build/formal
file mkdir $out

set line rtl/lrx_delay_line.sv
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"} {
    set channel [open $line]
    set text [read $channel]
    close $channel
    set count [regsub {oldest <= entries\[next_pointer\];} $text {oldest <= entries[pointer];} text]
    if {$count != 1} {
        error "the broken copy did not change the line ($count)"
    }
    set line $out/lrx_delay_line_broken.sv
    set channel [open $line w]
    puts $channel $text
    close $channel
}

set sources [list tb/lrx_clock_gate_model.sv $line tb/lrx_delay_line_shift.sv tb/lrx_delay_line_check.sv]

foreach width {12 14} {
    set job $out/delay_line_w$width
    set channel [open $job.sby w]
    puts $channel "\[tasks\]
prove
reset

\[options\]
prove: mode prove
prove: depth 4
reset: mode bmc
reset: depth 72
multiclock on
timeout 900

\[engines\]
prove: smtbmc --syn yices
reset: abc bmc3

\[script\]
read_slang [lmap file $sources {file tail $file}] --top lrx_delay_line_check -G WIDTH=$width -G DEPTH=32
prep -top lrx_delay_line_check
memory_map
opt_clean

\[files\]
[join [lmap file $sources {file normalize $file}] \n]"
    close $channel

    if {[catch {exec sby -f $job.sby >@ stdout 2>@ stderr} message]} {
        error "delay line at width $width: not proved ($message)"
    }
}
puts "delay line: proved at widths 12 and 14"
