# LIBRARIES AND NETLIST
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS AND PARASITICS
# The hand-off SDC stands alone: no helper, and its own propagated clocks.
# The checks are those that sign-off enables.
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $::env(CHECK_OUT) w]
puts $out "level,mode,corner,setup_ns,hold_ns"
puts $out [format "%s,%s,%s,%.6f,%.6f" $::env(CHECK_TOP) $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold]
close $out
report_checks -path_delay max -group_path_count 3 -digits 4 > [file rootname $::env(CHECK_OUT)].setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 4 > [file rootname $::env(CHECK_OUT)].hold.rpt
