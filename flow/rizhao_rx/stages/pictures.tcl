# Run in OpenROAD, which reads the DEF of a stage and draws what the place-and-route tool
# cannot: the placed layout and the global route congestion map.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_thread_count 4
source [file dirname [file dirname [info script]]]/settings.tcl

# OpenROAD's own global route stands in for the place-and-route tool's, with the same layers
# and adjustments, since the heat map needs a route in this session.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
}

proc draw {congestion} {
    set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

    # LAYOUT
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $width $::env(PICTURE_DIR)/layout.png

    # CONGESTION
    if {$congestion} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        save_image -width $width $::env(PICTURE_DIR)/congestion.png
    }
}

gui::show "draw $congestion" false
