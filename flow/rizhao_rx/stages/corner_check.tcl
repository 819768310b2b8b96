# Times the routed top at the corner that CORNER names, on its own
# extraction, beside the slow corner of the flow. Hold into the SRAMs is
# the point: the flow repairs it at the slow corner alone.
set stage final
set ::clock_tree_built 1
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir
source $flow_dir/extract.tcl

report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_${corner}_hold.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells u_bank*.u_sram] -filter "direction == input"] \
    -group_path_count 10 -format end > $report_dir/final_${corner}_sram_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_${corner}_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
