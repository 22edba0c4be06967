# Proof that the capture's pointer history reads what the shift history of release 1.4 reads, at every
# age whose word has been written since reset. Run from the project root: yosys -c tb/lrx_capture_history.tcl.
# SBY proves it unbounded by k-induction on the lemmas in the miter, and a counterexample, an undecided
# result or a time-out fails the script. BREAK=1 proves a copy that reads the entry after the selected one,
# BREAK=select one that selects the entry before it, and both must fail.

set out build/formal/capture_history
file delete -force $out
file mkdir $out

# the pointer history, or its broken copy
set history rtl/lrx_capture_history.sv
if {[info exists ::env(BREAK)] && $::env(BREAK) in {1 select}} {
    set channel [open $history]
    set text [read $channel]
    close $channel
    if {$::env(BREAK) eq "1"} {
        set count [regsub {entries\[entry\] & } $text {entries[(entry + 1) % DEPTH] \& } text]
    } else {
        set count [regsub {read_entry == 3'\(entry\);} $text {read_entry == 3'((entry + 1) % DEPTH);} text]
    }
    if {$count != 1} {
        error "the broken copy did not change one line ($count)"
    }
    set history $out/lrx_capture_history_broken.sv
    set channel [open $history w]
    puts $channel $text
    close $channel
}

set files [list tb/lrx_clock_gate_model.sv $history tb/lrx_capture_history_shift.sv tb/lrx_capture_history_miter.sv]
set names {}
foreach file $files {
    lappend names [file tail $file]
}

# The clock stays an input of its own (multiclock), so the latch of each entry's gate is proved as it is.
# The miter holds scan_en low. Abc pdr found no invariant in 15 minutes, while the lemmas make the
# property inductive in a few steps.
set timeout 900
if {[info exists ::env(PROOF_TIMEOUT)]} {
    set timeout $::env(PROOF_TIMEOUT)
}
set channel [open $out/history.sby w]
puts $channel "\[options\]
mode prove
multiclock on
timeout $timeout
depth 8

\[engines\]
smtbmc

\[script\]
read_slang $names --top lrx_capture_history_miter
prep -top lrx_capture_history_miter

\[files\]
[join [lmap file $files {file normalize $file}] \n]
"
close $channel

# SBY returns non-zero on FAIL, UNKNOWN, TIMEOUT and ERROR, and exec turns that into an error.
exec -ignorestderr sby -f $out/history.sby >@ stdout
set channel [open $out/history/status]
set status [string trim [read $channel]]
close $channel
if {![string match "PASS*" $status]} {
    error "capture history proof: $status"
}
puts "capture history proof: $status"
