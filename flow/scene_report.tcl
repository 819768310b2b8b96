# SLACK BY SCENE
# Each mode at the loaded corner, and at the hold corners where the stage
# repairs them too. Paths go to STAGE_MODE_CORNER_setup.rpt and _hold.rpt.
set report_corners [list $corner]
if {[info exists ::repair_corners] && $::repair_corners} {
    lappend report_corners {*}$hold_corners
}
set lines {}
foreach report_corner $report_corners {
    foreach mode [concat func [dict keys $test_mode_sdc_files]] {
        set scene ${mode}_$report_corner
        set figures {}
        foreach {check delay} {setup max hold min} {
            report_checks -path_delay $delay -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
                > $report_dir/${stage}_${scene}_$check.rpt
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -format slack_only
            }
            set slacks [lmap {match value} [regexp -all -inline {(-?\d+\.\d+)} $text] {set value}]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            set total 0.0
            foreach slack $slacks {
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend figures $check $worst [format %.2f $total]
        }
        lappend lines [format "%-12s setup %8s ns (TNS %s)  hold %8s ns (TNS %s)" $scene {*}[lrange $figures 1 2] {*}[lrange $figures 4 5]]
    }
}
set channel [open $report_dir/${stage}_scenes.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
