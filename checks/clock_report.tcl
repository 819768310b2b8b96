source [file dirname [info script]]/flat_read.tcl

# Clock insertion is the late arrival of the rising clock edge at each sink,
# and skew the spread of those arrivals. Data arrival is the later of the
# rising and falling data at D. The pin properties give propagated figures
# even for ideal clocks, so report_arrival is read instead.
proc late_arrival {pin transitions} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
        error "no arrival at [get_full_name $pin]"
    }
    set late {}
    foreach value [lrange [list $rise $fall] 0 [expr {$transitions - 1}]] {
        if {[string is double -strict $value]} {
            lappend late $value
        }
    }
    if {$late eq {}} {
        error "no late arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}$late]
}
proc late_rise {pins} {
    lmap pin $pins {late_arrival $pin 1}
}
proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set corner $::env(CHECK_CORNER)
set out [open $::env(CHECK_OUT) w]
puts $out "kind,name,corner,sinks,insertion_min_ns,insertion_max_ns,skew_ns,data_spread_ns"

# CORE CLOCK
# Every edge-triggered register and SRAM clock pin that core_clk reaches,
# inside the partitions too. The partitions' scan_clk pins hang on the core
# tree, so the register search also finds the lane domains behind their
# clock muxes. Those are left out where the arrival shows only a lane clock,
# since test_mode holds the muxes on the lane clocks.
proc clocked_by {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    return [string match "*($clock ^)*" $text]
}
set sinks [dict create]
set lane_domain 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![clocked_by $pin core_clk]} {
        incr lane_domain
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}
puts "core_clk: $lane_domain lane-domain registers behind the lane clock muxes left out"
set sram_clocks [get_pins -quiet -hierarchical -filter "is_register_clock" {*/A_CLK */B_CLK}]
foreach pin $sram_clocks {
    dict set sinks [get_full_name $pin] $pin
}
set sinks [dict values $sinks]
set arrivals [late_rise $sinks]
puts $out [format "core,core_clk,%s,%d,%.3f,%.3f,%.3f," $corner [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [spread $arrivals]]
puts "core_clk: [llength $sinks] sinks, of them [llength $sram_clocks] SRAM clock pins"

# LANES
# Lane 4s+k is lane k of section s. At the partition alone, s is 0.
set prefixes [lmap instance [get_cells -quiet -filter "ref_name == rx_section" *] {
    string cat [get_full_name $instance] /
}]
if {$prefixes eq {}} {
    set prefixes [list ""]
}
# In shift both clock pins of a partition must take one leaf of the top's
# core tree, as the partition's own shift timing assumes.
foreach prefix $prefixes {
    if {$prefix eq ""} {
        continue
    }
    set core_net [get_full_name [get_nets -of_objects [get_pins ${prefix}core_clk]]]
    set scan_net [get_full_name [get_nets -of_objects [get_pins ${prefix}scan_clk]]]
    if {$core_net ne $scan_net} {
        error "${prefix}scan_clk is on $scan_net, not on the core_clk leaf $core_net"
    }
    puts "${prefix}core_clk and scan_clk on $core_net"
}

set lane 0
foreach prefix [lsort -dictionary $prefixes] {
    for {set local 0} {$local < 4} {incr local} {
        set flops [get_cells -quiet "${prefix}u_lane${local}.capture_word*"]
        if {[llength $flops] != 20} {
            error "lane $lane: [llength $flops] capture flops, not 20"
        }
        set clocks [late_rise [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]]
        set data [lmap pin [get_pins -of_objects $flops -filter "lib_pin_name == D"] {late_arrival $pin 2}]
        puts $out [format "lane,%d,%s,20,%.3f,%.3f,%.3f,%.3f" $lane $corner \
            [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] [spread $clocks] [spread $data]]
        incr lane
    }
}
close $out
