set stage route
set ::clock_tree_built 1
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
source $flow_dir/$design/stages/layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Options that only the router's own repair knows come from the hook that
# REPAIR_HOOK names.
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/route_global_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/route_global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

save_stage
