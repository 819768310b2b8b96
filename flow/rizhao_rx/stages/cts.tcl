set stage cts
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# CLOCK TREE
# One tree from the core clock mux reaches the 16 SRAMs, the top registers
# and the partitions' core_clk pins. This stage reads a copy of the
# partition's view whose clock tree path is the mean latency of all the
# partition's sinks, so each partition branch is tapped that much earlier.
# The SRAM views have no clock tree path, so no SRAM is tapped early.
# Options that only the router's own tree builder knows come from the hook
# that TREE_HOOK names.
set_dont_touch [get_cells u_core_clk_mux.u_mux]
set tree_options {}
if {[info exists ::env(TREE_HOOK)]} {
    source $::env(TREE_HOOK)
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options
detailed_placement

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
# Hold repair pads every SRAM input behind its input register.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/$design/stages/clock_tree.tcl

# REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage
