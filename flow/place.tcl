set stage place
source [file dirname [info script]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

# FIXED PLACES
# Cells whose place follows from the pins (capture flops, SRAM read
# registers) are set before the placer runs.
source $flow_dir/$design/preplace.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
if {$place_setup_repair} {
    repair_timing -setup
}
detailed_placement
check_placement -verbose

# TIMING
# Clocks are still ideal here.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/place_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area

save_stage
