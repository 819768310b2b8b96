# LIBRARIES
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# NETLISTS
# Each partition comes in as its own netlist, so paths are timed flat
# through the hierarchy.
foreach netlist $::env(CHECK_NETLISTS) {
    if {![file exists $netlist]} {
        error "missing netlist $netlist"
    }
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# PARASITICS
# Pairs of instance path and SPEF file. The level's own file has the path "-".
foreach {path spef} $::env(CHECK_SPEFS) {
    if {![file exists $spef]} {
        error "missing parasitics $spef"
    }
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# CONSTRAINTS
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARTITION EXCEPTIONS
# The top's SDC has no exceptions for paths inside the partitions. The
# crossing bounds of the partition's own SDC are applied under each instance.
if {[info exists ::env(CHECK_PARTITION_SDC)]} {
    set exceptions {}
    foreach line [split [read [open $::env(CHECK_PARTITION_SDC)]] "\n"] {
        if {[regexp {^set_(max_delay|false_path) .*get_pins} $line]} {
            lappend exceptions $line
        }
    }
    set instances [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
    foreach instance $instances {
        current_instance [get_full_name $instance]
        foreach line $exceptions {
            eval $line
        }
    }
    current_instance
    puts "partition exceptions: [llength $exceptions] under each of [llength $instances] instances"
}
