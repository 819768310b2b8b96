# openroad -exit flow/power_estimate.tcl, with LEVEL, DEF, SPEF (empty for
# placement estimates), ACTIVITY, PORT_LOADS, MACRO_LEFS, MACRO_LIBS, OUT
# An estimate for comparing layouts of one level while working: the typical
# corner, and the activity of an earlier sign-off power run where pin names
# are unchanged. New cells take the activity that the timer propagates.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES AND LAYOUT
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# CLOCKS
# Propagated, so that new clock tree cells take the clock's activity.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
set_propagated_clock [all_clocks]
source $::env(PORT_LOADS)

# PARASITICS
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ACTIVITY
namespace eval ::so {}
source $::env(ACTIVITY)

# POWER
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
report_power
