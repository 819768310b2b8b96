# LAYERS
# Metal2 and Metal3 keep room for pin access and the detailed router.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# COLUMN GAPS
# The gaps between SRAM columns hold no logic, only a few repair buffers,
# so Metal2 there is opened up for the vertical buses of the array. The
# regions reach 20 um into the bands, where the buses turn.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_cells} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [$box yMin] [$box yMax]
        set column_right([$box xMin]) [$box xMax]
    }
}
set lefts [lsort -integer [dict keys $columns]]
set mouth [expr {round(20 * $dbu)}]
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    set ys [concat [dict get $columns $left] [dict get $columns $right]]
    set gap [list [expr {$column_right($left) / double($dbu)}] \
        [expr {([tcl::mathfunc::min {*}$ys] - $mouth) / double($dbu)}] \
        [expr {$right / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] + $mouth) / double($dbu)}]]
    set_global_routing_region_adjustment $gap -layer Metal2 -adjustment $gap_metal2_adjustment
}
