set stage final
set ::clock_tree_built 1
set ::all_modes 1
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing in the
# kit's rule deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# TIMING ON EXTRACTED PARASITICS
source $flow_dir/extract.tcl
source $flow_dir/$design/stages/clock_tree.tcl
source $flow_dir/scene_report.tcl
report_checks -path_delay min -scenes func_$corner -to [get_pins -of_objects [get_cells u_bank*.u_sram] -filter "direction == input"] \
    -group_path_count 10 -format end > $report_dir/final_sram_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_design_area
