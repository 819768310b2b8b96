# LIBRARIES AND LAYOUT
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# EXCEPTION LINES
# Every command of the SDC whose first word is a path exception, with the
# line it starts on. An exception inside another command (a loop, a proc, an
# if) cannot be evaluated alone, so it is reported as unmatched.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set sdc $::env(CHECK_SDC)
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file

set exceptions {}
set unmatched {}
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {$command eq ""} {
        set first $number
    }
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    regexp {^\s*(\S+)} $command -> word
    if {$word in $exception_commands} {
        dict set exceptions $first [string trim $command]
    } elseif {[regexp "\\m([join $exception_commands |])\\M" $command]} {
        dict set unmatched $first "an exception inside another command"
    }
    set command ""
}

# CONSTRAINTS
read_sdc $sdc

# ARGUMENTS
# Each exception is run again in a namespace where its command only records
# the objects that the SDC gave it.
namespace eval exception_args {}
foreach name $exception_commands {
    proc exception_args::$name {args} {
        set ::captured [list [lindex [info level 0] 0] $args]
    }
}

proc path_filter {arguments} {
    set filter {}
    set checks {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        switch -- $argument {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
            -through - -rise_through - -fall_through {
                set objects [lindex $arguments [incr i]]
                if {[llength $objects] == 0} {
                    error "$argument names nothing"
                }
                lappend filter $argument $objects
            }
            -setup - -hold {
                lappend checks $argument
            }
            -comment {
                incr i
            }
        }
    }
    return [list $filter $checks]
}

# Path ends at cell inputs (register data and reset pins, clock gate enables,
# macro pins) and at output ports. An unconnected register output is a leaf
# of the graph but no check.
proc endpoint_pins {path_ends} {
    set pins [dict create]
    foreach path_end $path_ends {
        set pin [$path_end pin]
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return $pins
}

proc path_ends {filter} {
    return [find_timing_paths {*}$filter -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
}

proc csv_text {text} {
    return "\"[string map {\" \"\"} $text]\""
}

# ENDPOINTS PER EXCEPTION
# A hold false path leaves no hold path to report, so an exception's
# endpoints are those of the timed paths, setup or hold, that match its
# -from, -through and -to. Which paths exist does not depend on the check
# type. A full false path leaves no timed path at all, and the timer does
# not report its paths as unconstrained either, so it is lifted while its
# paths are found and then set again.
set out [open $::env(CHECK_OUT) w]
puts $out "kind,line,endpoints,text"
set excepted [dict create]
dict for {line text} $exceptions {
    set ::captured {}
    if {[catch {namespace eval exception_args $text} message] || $::captured eq {}} {
        dict set unmatched $line "not evaluated: $message"
        continue
    }
    lassign $::captured name arguments
    if {[catch {path_filter $arguments} result]} {
        dict set unmatched $line $result
        continue
    }
    lassign $result filter checks
    if {$filter eq {}} {
        dict set unmatched $line "no -from, -through or -to"
        continue
    }
    if {$name eq "set_false_path" && $checks eq {}} {
        unset_path_exceptions {*}$filter
        set pins [endpoint_pins [path_ends $filter]]
        eval $text
    } else {
        set pins [endpoint_pins [path_ends $filter]]
    }
    set excepted [dict merge $excepted $pins]
    puts $out "exception,$line,[dict size $pins],[csv_text $name]"
}
dict for {line message} $unmatched {
    puts $out "unmatched,$line,0,[csv_text $message]"
}

# TOTALS
# Timed endpoints are those with a setup or hold path in this mode, and those
# that only a full false path reaches.
set timed [dict merge [endpoint_pins [path_ends {}]] $excepted]
puts $out "timed,,[dict size $timed],"
puts $out "excepted,,[dict size $excepted],"
puts $out "end,,,"
close $out
puts "exceptions: [dict size $exceptions] lines, [dict size $unmatched] unmatched, [dict size $excepted] of [dict size $timed] timed endpoints excepted"
