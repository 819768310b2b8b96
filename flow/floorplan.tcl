set stage floorplan
source [file dirname [info script]]/load.tcl

# OUTLINE
# Die and core are fixed coordinates from the settings. The netlist's
# utilization of that core is reported with each flop at the area of
# sg13g2_sdfrbp, the scan flop that the outline was sized with at RTL freeze.
# The Q-only scan flops that replace them take 8% less.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_dfrbpq?_([12])$} [$master getName] -> drive]} {
        set master [$db findMaster sg13g2_sdfrbp_$drive]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "outline: cells %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f%% (start %.0f%%)" \
    $cell_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]

# TRACKS
# Metal1 to Metal5 share one grid that matches the cells' pins, rather than
# the layers' own pitches.
set site_width 0.48
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $min_routing_layer-$max_routing_layer

save_stage
