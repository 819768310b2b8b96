set stage final
set ::clock_tree_built 1
set ::all_modes 1
source [file dirname [info script]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# FILL
# Plain fill cells only: the decap cells break Metal1 spacing in the kit's
# rule deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# The router's patches are lost on extraction, so the database and DEF are
# written first.
save_stage
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# TIMING ON EXTRACTED PARASITICS
source $flow_dir/extract.tcl
source $flow_dir/clock_report.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
