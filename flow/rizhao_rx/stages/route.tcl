set stage route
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

# PARTITION PIN DIODES
# A partition's abstract need not state antenna areas (OpenROAD's states
# none), and then the router cannot see the gates behind the partition's
# inputs or weigh the wires that its outputs drive here. A diode goes beside each partition input, just outside
# the halo over the pin, and beside each gate input on a net that a
# partition output drives. The lane pins on the partitions' south edges are
# left out, since each is driven by its port buffer a few microns below.
# Diodes left on the pins themselves made the detailed placer move cells by
# up to 700 um to make room.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sites {}
set skipped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} {
        continue
    }
    set box [$inst getBBox]
    set above [expr {[$box yMax] + round($partition_halo * $dbu) + $row_height / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            if {$y < [$box yMin] + $row_height} {
                incr skipped
                continue
            }
            lappend sites [list $net $x $above]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
                    lassign [$load getAvgXY] found x y
                    lappend sites [list $net $x $y]
                }
            }
        }
    }
}
set diodes 0
foreach site $sites {
    lassign $site net x y
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "partition pins: $diodes diodes, $skipped south-edge inputs left out"
global_connect
detailed_placement {*}$legalize_options
check_placement -verbose

# GLOBAL ROUTE
source $flow_dir/$design/stages/layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# Setup repair on the placement and behind the tree buffered and sized up
# paths that have slack on the routes, most of them on the bank buses.
# Those cells are taken out or sized down while every path keeps the
# margin, and hold is repaired again behind them.
# The cells behind the configuration inputs keep what repair built: ECO 1
# loads those inputs further and may not resize a start cell, and with them
# sized down its paths from cfg_in_data met by only 0.05 ns.
set configuration_cone {}
foreach cell [get_fanout -from [get_ports cfg_in_*] -only_cells] {
    if {[get_full_name $cell] ne ""} {
        lappend configuration_cone $cell
    }
}
puts "power recovery: [llength $configuration_cone] cells behind the configuration inputs kept"
set_dont_touch $configuration_cone
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
unset_dont_touch $configuration_cone
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/route_global_antennas.rpt

# SPARE CELLS
global_route -start_incremental
source $flow_dir/spare_cells.tcl
global_route -end_incremental

estimate_parasitics -global_routing
set stage route_global
source $flow_dir/scene_report.tcl
set stage route

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

save_stage
