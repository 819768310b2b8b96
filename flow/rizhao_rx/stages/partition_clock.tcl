# Reads the routed partition and measures the core_clk latency of its sinks,
# for the top's tree. Writes the figures and a copy of the partition's slow
# view whose core_clk clock tree path is that mean latency.
set section_dir $::env(PARTITION_DIR)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $section_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/rx_section.func.sdc
set_propagated_clock [all_clocks]
read_spef $section_dir/final_slow.spef

# SINK LATENCY
set latencies [dict values [lindex [::clock_arrival::sinks core_clk] 1]]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set figures [open $layout_dir/partition_clock.tcl w]
puts $figures "set partition_sinks [llength $latencies]"
puts $figures [format "set partition_latency_mean %.4f" $mean]
puts $figures [format "set partition_latency_min %.4f" $low]
puts $figures [format "set partition_latency_max %.4f" $high]
close $figures
puts [format "partition core_clk sinks: %d, latency %.3f .. %.3f ns, mean %.3f ns" [llength $latencies] $low $high $mean]

# VIEW FOR THE TREE
# The tree builder shortens the branch to a block's clock pin by the block's
# clock tree path. The view's own figure is the latency of its boundary
# registers, so the copy carries the mean over all sinks instead.
set source [open $section_dir/rx_section_slow.lib]
set text [read $source]
close $source
set lines {}
set pin {}
set path 0
foreach line [split $text \n] {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
        set path [expr {$pin eq "core_clk"}]
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set path 0
    }
    if {$path && [regexp {^(\s*values\s*\(\s*)"([^"]*)"(.*)$} $line -> head values tail]} {
        set count [llength [split $values ,]]
        set line "$head\"[join [lrepeat $count [format %.5f $mean]] ,]\"$tail"
    }
    lappend lines $line
}

set copy [open $layout_dir/rx_section_slow_tree.lib w]
puts -nonewline $copy [join $lines \n]
close $copy
