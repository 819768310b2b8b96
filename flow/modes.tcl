# TEST MODES
# Behind the tree the stages time each test mode of the level beside the
# functional one, each in a scene of its own at the loaded corner, so that
# repair sees the shift paths (scan clock hold, raw resets) as sign-off does.
set liberty_file $platform_dir/lib/sg13g2_stdcell_$corner_tag.lib
read_sdc -mode func $::env(SDC_FILE)
define_scene func_$corner -mode func -liberty $liberty_file
foreach {mode sdc_file} $test_mode_sdc_files {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $liberty_file
    read_sdc -mode $mode $sdc_file
}
foreach mode [concat func [dict keys $test_mode_sdc_files]] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
