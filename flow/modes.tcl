# TEST MODES
# Behind the tree the stages time each test mode of the level beside the
# functional one, each in a scene of its own at the loaded corner, so that
# repair sees the shift paths (scan clock hold, raw resets) as sign-off does.
set mode_files [dict create func $::env(SDC_FILE) {*}$test_mode_sdc_files]
set scene_corners [list $corner $scene_libraries]

# HOLD CORNERS
# Stages that repair set repair_corners, and then also time each corner of
# hold_corners in every mode, with that corner's own views.
if {[info exists ::repair_corners] && $::repair_corners && [info exists hold_corners]} {
    foreach extra_corner $hold_corners {
        lappend scene_corners $extra_corner [corner_libraries $extra_corner [block_libs_at $extra_corner]]
    }
}

dict for {mode sdc_file} $mode_files {
    set_mode $mode
    foreach {scene_corner libraries} $scene_corners {
        add_scene ${mode}_$scene_corner $mode $libraries
    }
    read_sdc -mode $mode $sdc_file
}
foreach mode [dict keys $mode_files] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
