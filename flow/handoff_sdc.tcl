set design $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set source_sdc $::env(SDC_FILE)
set target_sdc $::env(SDC_OUT)
set_thread_count 4

# LIBRARIES
# One corner a session, as sign-off times each corner alone: the reference
# pin is the sink nearest the mean arrival at that corner. One pin for all
# three put the top's shift budgets up to 30 ps away from sign-off's.
set corners [list $::env(CORNER)]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# LAYOUT AND PARASITICS
# The delivered parasitics, so that the pin is chosen on what the integrator
# times, in the timer that sign-off uses. The router's own timer placed a
# reference pin's arrival elsewhere and chose other pins.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $layout_dir/final.def
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
set ::clock_tree_built 1

# SOURCE COMMANDS
# Whole commands of a script, each with the number of its first line.
proc split_commands {text first} {
    set found {}
    set buffer {}
    set number $first
    foreach line [split $text \n] {
        if {$buffer eq ""} {
            set start $number
            if {[regexp {^\s*(#.*)?$} $line]} {
                lappend found $start $line
                incr number
                continue
            }
        }
        append buffer $line \n
        incr number
        if {[info complete $buffer]} {
            lappend found $start [string range $buffer 0 end-1]
            set buffer {}
        }
    }
    if {$buffer ne ""} {
        error "$::source_sdc:$start: command never ends"
    }
    return $found
}

proc substitute {text values} {
    dict for {name value} $values {
        set value [string map {\\ \\\\ & \\&} $value]
        regsub -all "\\{\\*\\}\\\$(\\{$name\\}|$name\\M)" $text $value text
        regsub -all "\\\$(\\{$name\\}|$name\\M)" $text $value text
    }
    return $text
}

proc mark {start text} {
    set count [expr {max(1, [llength [split $text \n]])}]
    for {set line $start} {$line < $start + $count} {incr line} {
        dict set ::carried $line 1
    }
}

# RESOLUTION
# Each command is run in this session as it is written out, so that the
# helper sees the clocks, case analysis and loads set above it, as it does
# in sign-off. Loops are unrolled and variables replaced by their values.
proc carry {start command values} {
    global output
    mark $start $command
    if {[regexp {^\s*(#.*)?$} $command]} {
        lappend output $command
        return $values
    }
    if {![regexp {^\s*(\S+)} $command -> verb]} {
        error "$::source_sdc:$start: unreadable command"
    }
    switch -- $verb {
        source {
            if {![regexp {^\s*source\s+(\S+)\s*$} $command -> file] || [file tail $file] ne "sdc.tcl"} {
                error "$::source_sdc:$start: only the arrival helper may be sourced"
            }
            uplevel #0 [list source $file]
            set ::helper_sourced 1
        }
        set {
            if {[regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$} $command -> name clock]} {
                if {![info exists ::helper_sourced]} {
                    error "$::source_sdc:$start: at_mean_arrival before the helper is sourced"
                }
                if {[catch {uplevel #0 [list at_mean_arrival $clock]} words]} {
                    error "$::source_sdc:$start: at_mean_arrival $clock failed: $words"
                }
                set at [lsearch -exact $words -reference_pin]
                if {$at < 0} {
                    error "$::source_sdc:$start: no reference pin for $clock, so its arrival is not resolved"
                }
                set pin [get_full_name [lindex $words $at+1]]
                dict set values $name "-clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]"
                lappend output "# [lindex $words 1] budgets count from $pin, the sink nearest the mean arrival at the $::env(CORNER) corner"
                lappend ::resolved [list $name [lindex $words 1] $pin]
            } elseif {[regexp {^\s*set\s+(\w+)\s+\[\s*mean_clock_arrival\s+(\S+)\s*\]\s*$} $command -> name clock]} {
                error "$::source_sdc:$start: mean_clock_arrival differs by corner and has no single value"
            } elseif {[regexp {^\s*set\s+(\w+)\s+([-+.0-9eE]+|\w+)\s*$} $command -> name value]} {
                dict set values $name $value
            } else {
                error "$::source_sdc:$start: cannot resolve '[string trim $command]'"
            }
        }
        for - foreach {
            if {$verb eq "for"} {
                lassign [lrange $command 1 end] init test next body
                if {![regexp {^\s*set\s+(\w+)\s} $init -> name]} {
                    error "$::source_sdc:$start: loop without a plain counter"
                }
                set child [interp create -safe]
                $child eval [list for $init $test $next "lappend ::iterations \$$name"]
            } else {
                lassign [lrange $command 1 end] name list body
                set child [interp create -safe]
                $child eval [list foreach $name $list "lappend ::iterations \$$name"]
            }
            set iterations [$child eval {set ::iterations}]
            interp delete $child
            set offset [regexp -all \n [string range $command 0 [string last $body $command]]]
            foreach value $iterations {
                set inner [dict replace $values $name $value]
                foreach {line part} [split_commands $body [expr {$start + $offset}]] {
                    if {[string trim $part] eq ""} {
                        mark $line $part
                    } else {
                        set inner [carry $line [string trim $part] $inner]
                    }
                }
            }
        }
        default {
            foreach {-> name} [regexp -all -inline {\$\{?([A-Za-z_:][A-Za-z0-9_:]*)} $command] {
                if {![dict exists $values $name]} {
                    error "$::source_sdc:$start: unknown variable $name in '[string trim $command]'"
                }
            }
            set resolved [substitute $command $values]
            if {[regexp {\[\s*(at_mean_arrival|mean_clock_arrival)} $resolved]} {
                error "$::source_sdc:$start: helper call inside a command"
            }
            uplevel #0 $resolved
            lappend output [string trimleft $resolved]
        }
    }
    return $values
}

set channel [open $source_sdc]
set text [read $channel]
close $channel
set output {}
set resolved {}
set carried {}
set values {}
foreach {start command} [split_commands [string trimright $text \n] 1] {
    set values [carry $start $command $values]
}

# LEDGER
set lines [split [string trimright $text \n] \n]
for {set number 1} {$number <= [llength $lines]} {incr number} {
    if {![dict exists $carried $number]} {
        error "$source_sdc:$number: not carried over"
    }
}
if {![llength $resolved]} {
    puts "no arrival helper in $source_sdc"
}

# CLOCK TREES
# Sign-off propagates every clock after reading the constraints. The line
# is added here so that the file alone gives the same timing.
lappend output "" "# CLOCK TREES" "# The layout's trees are built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"

set channel [open $target_sdc w]
puts $channel [join $output \n]
close $channel
foreach item $resolved {
    puts "resolved [join $item { }]"
}
puts "wrote $target_sdc from [llength $lines] lines of $source_sdc"
