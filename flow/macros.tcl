set stage macros
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Instances of a master, in the order of the first number in their names.
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            regexp {(\d+)} [$inst getName] -> number
            lappend found [list $inst $number]
        }
    }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Halo around a macro, as a keep-out for cells and rows.
proc set_halo {inst margin} {
    global dbu
    set distance [expr {round($margin * $dbu)}]
    odb::dbBox_create $inst $distance $distance $distance $distance
}

source $flow_dir/$design/macros.tcl

cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo

# Rows that a level lays again after the cut
if {[info procs lay_level_rows] ne {}} {
    lay_level_rows
}

save_stage
