set stage groute
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir

source $flow_dir/$design/stages/layers.tcl

# GLOBAL ROUTE
# Overflow is accepted here so that the stage can still be measured. The
# router's summary gives the overflowing gcell edges and tracks, the report
# lists the gcells.
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/groute_congestion.rpt

set congested 0
set report [open $report_dir/groute_congestion.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr congested
    }
}
close $report
puts "global route: $congested congested gcells in the report"

# TIMING
# Clocks are still ideal.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $report_dir/groute_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/groute_ends.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area

save_stage
