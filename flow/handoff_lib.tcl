set section_dir $::env(PARTITION_DIR)
set corner $::env(CORNER)
set_thread_count 4

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $section_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $section_dir/final_$corner.spef

# SINK LATENCY
# The same mean over the core_clk sinks that the top's tree was built
# against at the slow corner, here at this view's own corner.
set latencies [dict values [lindex [::clock_arrival::sinks core_clk] 1]]
if {![llength $latencies]} {
    error "no core_clk sinks with a propagated arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "core_clk sinks: %d, mean latency %.5f ns at %s" [llength $latencies] $mean $corner]

# SCAN CLOCK
# scan_clk carries the core_clk path only where the top's own copy of the
# view gave it one, so that the delivered views say what the top was built
# against.
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
proc pin_block {text name} {
    set lines [split $text \n]
    set start [lsearch -regexp $lines "^\\s*pin\\s*\\(\\s*\"?$name\"?\\s*\\)"]
    if {$start < 0} {
        error "no pin $name"
    }
    set depth 0
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return [list $start $index]
        }
    }
    error "pin $name never ends"
}
set tree_copy [read_text $::env(TREE_COPY)]
lassign [pin_block $tree_copy scan_clk] first last
set scan_tree [regexp {clock_tree_path} [join [lrange [split $tree_copy \n] $first $last] \n]]

# VIEW
set text [read_text $section_dir/rx_section_$corner.lib]
set lines [split $text \n]
lassign [pin_block $text core_clk] first last
set figure [format %.5f $mean]
set groups {}
set group {}
set depth 0
for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line] && $depth == 0} {
        set group [list $index]
    }
    if {[llength $group]} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend group $index
            lappend groups $group
            set group {}
        }
    }
}
set tree_groups {}
foreach group $groups {
    lassign $group from to
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join [lrange $lines $from $to] \n]]} {
        continue
    }
    for {set index $from} {$index <= $to} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(\s*values\s*\(\s*)"([^"]*)"(.*)$} $line -> head values tail]} {
            set count [llength [split $values ,]]
            lset lines $index "$head\"[join [lrepeat $count $figure] ,]\"$tail"
        }
    }
    lappend tree_groups {*}[lrange $lines $from $to]
}
if {[llength $tree_groups] == 0} {
    error "no core_clk clock tree path in rx_section_$corner.lib"
}

lassign [pin_block [join $lines \n] scan_clk] first last
set scan [lrange $lines $first $last]
if {[lsearch -regexp $scan {^\s*clock\s*:\s*true}] < 0} {
    set at [lsearch -regexp $scan {^\s*direction\s*:}]
    regexp {^(\s*)} [lindex $scan $at] -> indent
    set scan [linsert $scan [expr {$at + 1}] "${indent}clock : true;"]
}
if {$scan_tree && ![regexp {clock_tree_path} [join $scan \n]]} {
    set scan [linsert $scan end-1 {*}$tree_groups]
}
set lines [lreplace $lines $first $last {*}$scan]

set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
set channel [open $::env(FIGURES_OUT) w]
puts $channel "corner,sinks,mean_ns,scan_clk_tree"
puts $channel "$corner,[llength $latencies],$figure,$scan_tree"
close $channel
