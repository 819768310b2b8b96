set stage eco
set ::clock_tree_built 1
set ::all_modes 1
set ::repair_corners 1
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

# REPAIR ON EXTRACTED WIRES
# The route stage repairs on global-route estimates, which take the same
# wire capacitance at every corner and miss the detailed router's detours.
# Read from the extraction, the top's longest register paths lost up to
# 0.2 ns against those estimates, and the scan and configuration outputs
# fell up to 0.1 ns short of hold at the fast corner, whose extraction has
# 12% less capacitance. This stage times the routed top at the slow corner
# and, for hold, at the fast one, each on its own extraction, and repairs
# what still misses.
set spef_stem eco
source $flow_dir/extract.tcl
set channel [open $spef_file]
set text [read $channel]
close $channel
set fast_spef $layout_dir/eco_fast.spef
set channel [open $fast_spef w]
puts -nonewline $channel [regsub {\*C_UNIT \S+ PF} $text "*C_UNIT 0.88 PF"]
close $channel
foreach scene [sta::scenes] {
    if {[string match *_fast [$scene name]]} {
        read_spef -corner [$scene name] $fast_spef
    }
}
report_worst_slack -max
report_worst_slack -min

set old [dict create]
foreach inst [$block getInsts] {
    dict set old [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The limits are held on the same extraction. The route stage's estimates
# left one net 12% over its capacitance limit there (337 fF against 300).
# Sign-off's extraction still found one net 2% over (rebuffer37260, 306 fF)
# after setup repair had changed cells at 0.2 ns, so capacitance keeps a 5%
# margin and is repaired again behind setup repair.
repair_design -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -cap_margin 5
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
