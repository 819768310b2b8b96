# INSERTION AND SKEW
# Sourced by a stage behind the tree, once its parasitics are in.
source $layout_dir/partition_clock.tcl
# A partition's flops see the arrival at its pin plus their own latency in
# the partition's layout, so their spread is that of the pin arrivals
# widened by the partition's own. The figures count from the core_clk pin.
proc clock_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    if {![regexp {\(core_clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
set top_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] && [get_property [get_lib_cells -of_objects $inst] name] eq $partition_cell} {
        continue
    }
    lappend top_sinks [lindex [clock_arrival $pin] 1]
}
set lines {}
set low [tcl::mathfunc::min {*}$top_sinks]
set high [tcl::mathfunc::max {*}$top_sinks]
lappend lines [format "%-28s %5d  %6.3f .. %6.3f ns" "top sinks (SRAMs, flops)" [llength $top_sinks] $low $high]
for {set section 0} {$section < 4} {incr section} {
    lassign [clock_arrival [get_pins u_section$section/core_clk]] early late
    set first [expr {$late + $partition_latency_min}]
    set last [expr {$late + $partition_latency_max}]
    set mean [expr {$late + $partition_latency_mean}]
    lappend lines [format "%-28s %5d  %6.3f .. %6.3f ns  pin %6.3f ns  mean %6.3f ns" \
        "u_section$section sinks" $partition_sinks $first $last $late $mean]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
}
lappend lines [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $high $insertion_limit \
    [expr {$high - $low}] $skew_limit]
set channel [open $report_dir/${stage}_clock_tree.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

