set stage floorplan
source [file dirname [info script]]/load.tcl

# OUTLINE
# The core is sized from the synthesized netlist, macros and partitions
# included, at the level's utilization and aspect ratio. Each flop counts at
# the area of the scan flop that replaces it right after the floorplan,
# since flops are a large share of the area here and the swap would
# otherwise push the partition from 58% to over 70%.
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
set core_area [expr {$cell_area / $utilization}]

set site_width 0.48
set row_height 3.78
set sites [expr {int(round(sqrt($core_area / $aspect_ratio) / $site_width))}]
set rows [expr {int(round($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 share one grid that matches the cells' pins, rather than
# the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $min_routing_layer-$max_routing_layer

save_stage
