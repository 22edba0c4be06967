# setup and hold of the flat receiver, one mode and corner

source [file dirname [info script]]/flat_design.tcl

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min

set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner $setup $tns $hold]
