# CLOCK TREE FIGURES
# Latency and skew of every clock, then for each lane the clock latency and
# the data arrival over its capture flops, from their setup paths.
set clock_report $report_dir/${stage}_clocks.rpt
report_clock_latency > $clock_report
report_clock_skew >> $clock_report

proc spread_line {label values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%-26s %3d  %6.3f .. %6.3f ns  spread %5.3f ns" $label [llength $values] $low $high [expr {$high - $low}]]
}

set lines {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    with_output_to_variable text {
        report_clock_latency -clocks $clock
    }
    if {[regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> low high]} {
        lappend lines [format "%-26s latency %6.3f .. %6.3f ns  mean %6.3f ns" $clock $low $high \
            [mean_clock_arrival $clock func_$corner]]
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    with_output_to_variable text {
        report_checks -to [get_pins u_lane$lane.capture_word*/D] -path_delay max \
            -group_path_count 20 -endpoint_path_count 1
    }
    set capture_clock {}
    set capture_data {}
    foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp "Path Group: lane_clk_$lane\\s" $path]} {
            continue
        }
        regexp {(-?[\d.]+)\s+data arrival time} $path -> arrival
        set latencies [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $path]
        lappend capture_data $arrival
        lappend capture_clock [lindex $latencies end]
    }
    lappend lines [spread_line "lane $lane capture clock" $capture_clock]
    lappend lines [spread_line "lane $lane capture data" $capture_data]
}
set channel [open $clock_report a]
puts $channel "\n[join $lines \n]"
close $channel
puts [join $lines \n]
