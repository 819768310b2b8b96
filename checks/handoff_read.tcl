set out [open $::env(CHECK_OUT) w]

# ABSTRACTS
foreach lef $::env(CHECK_KIT_LEFS) {
    read_lef $lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
    set name [file rootname [file tail $lef]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts $out "lef\t$name\tmissing"
        continue
    }
    puts $out [format "lef\t%s\t%s\t%.3f\t%.3f" $name [$master getType] \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    foreach term [$master getMTerms] {
        puts $out "lef_pin\t$name\t[$term getName]\t[$term getIoType]\t[$term getSigType]\t[llength [$term getMPins]]"
    }
}

# TIMING VIEWS
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    set cells [get_lib_cells -quiet $library/*]
    puts $out "lib\t$library\t[llength $cells]"
    foreach cell $cells {
        foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
            puts $out "lib_pin\t$library\t[get_property $pin name]\t[get_property $pin direction]\t[get_property $pin is_clock]"
        }
        foreach arcs [$cell timing_arc_sets] {
            set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] bus_name]}]
            puts $out "lib_arc\t$library\t$from\t[[$arcs to] bus_name]\t[$arcs role]"
        }
    }
}
close $out
