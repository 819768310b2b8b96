# INSERTION AND SKEW
# Sourced by a stage behind the tree, once its parasitics are in.
source $layout_dir/partition_clock.tcl
# A partition's flops see the arrival at its pin plus their own latency in
# the partition's layout, so their spread is that of the pin arrivals
# widened by the partition's own. The figures count from the clock's pin.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp "\\($clock \\^\\) r\\s+(-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

set lines {}
foreach {clock mode} {core_clk func scan_clk shift} {
    set_mode $mode
    set scene ${mode}_$corner
    set top_sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] && [get_property [get_lib_cells -of_objects $inst] name] eq $partition_cell} {
            continue
        }
        lappend top_sinks [lindex [clock_arrival $pin $clock $scene] 1]
    }
    set low [tcl::mathfunc::min {*}$top_sinks]
    set high [tcl::mathfunc::max {*}$top_sinks]
    lappend lines "$clock in $mode" \
        [format "  %-26s %5d  %6.3f .. %6.3f ns" "top sinks (SRAMs, flops)" [llength $top_sinks] $low $high]
    for {set section 0} {$section < 4} {incr section} {
        set late [lindex [clock_arrival [get_pins u_section$section/core_clk] $clock $scene] 1]
        set first [expr {$late + $partition_latency_min}]
        set last [expr {$late + $partition_latency_max}]
        set mean [expr {$late + $partition_latency_mean}]
        set line [format "  %-26s %5d  %6.3f .. %6.3f ns  pin %6.3f ns  mean %6.3f ns" \
            "u_section$section sinks" $partition_sinks $first $last $late $mean]
        # In shift the lane clock muxes take scan_clk from the partition's own
        # pin, which must keep pace with its core_clk pin.
        if {$clock eq "scan_clk"} {
            set scan_pin [lindex [clock_arrival [get_pins u_section$section/scan_clk] $clock $scene] 1]
            append line [format "  scan_clk pin %6.3f ns (%+.3f)" $scan_pin [expr {$scan_pin - $late}]]
        }
        lappend lines $line
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    lappend lines [format "  insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $high $insertion_limit \
        [expr {$high - $low}] $skew_limit]
}
set_mode func
set channel [open $report_dir/${stage}_clock_tree.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
