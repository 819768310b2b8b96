set stage detail_route
set ::clock_tree_built 1
set ::all_modes 1
source [file dirname [info script]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
detailed_route -output_drc $report_dir/detail_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/detail_route_antennas.rpt

save_stage
