set stage eco
set ::clock_tree_built 1
set ::all_modes 1
source [file dirname [file dirname [file dirname [info script]]]]/load.tcl

set report_dir $layout_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Options that only the router's own repair and legalizer know come from
# the hook that REPAIR_HOOK names.
set legalize_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}

# HOLD AT THE FAST CORNER ON EXTRACTED WIRES
# The route stage repairs hold on global-route estimates, which take the
# same wire capacitance at every corner. The extraction at the fast corner
# has 12% less, and left the scan and configuration outputs up to 0.1 ns
# short of hold. This stage times the routed top alone at the fast corner,
# on its extraction, and pads what still misses.
set spef_stem eco
source $flow_dir/extract.tcl
report_worst_slack -min
report_worst_slack -max

set old [dict create]
foreach inst [$block getInsts] {
    dict set old [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement {*}$legalize_options
check_placement -verbose

# The nets of new and resized cells lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] && [dict get $old $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

save_stage
