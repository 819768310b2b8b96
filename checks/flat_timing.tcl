source [file dirname [info script]]/flat_read.tcl

# SLACK
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set out [open $::env(CHECK_OUT) w]
puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $out
report_checks -path_delay max -group_path_count 5 > [file rootname $::env(CHECK_OUT)].setup.rpt
report_checks -path_delay min -group_path_count 5 > [file rootname $::env(CHECK_OUT)].hold.rpt
