# Times the routed top in every mode at the corner that CORNER names, on
# that corner's own extraction, as sign-off times each corner alone. Hold
# into the SRAMs is the point.
set stage final
set ::clock_tree_built 1
set ::all_modes 1
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir
source $flow_dir/extract.tcl

set stage final_$corner
source $flow_dir/scene_report.tcl
report_checks -path_delay min -scenes func_$corner -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/final_${corner}_hold.rpt
report_checks -path_delay min -scenes func_$corner -to [get_pins -of_objects [get_cells u_bank*.u_sram] -filter "direction == input"] \
    -group_path_count 10 -format end > $report_dir/final_${corner}_sram_hold.rpt
