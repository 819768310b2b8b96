set stage pins
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports matching a pattern, buses in bit order.
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $name $bit]
        }
    }
    if {$found eq {}} {
        error "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Places ports in a row along the north or south edge from x, on the
# vertical tracks. Returns the x after the last pin.
proc place_edge_row {ports x pitch edge} {
    global die_height edge_pin_layer
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    foreach port $ports {
        set x_track [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $port -layer $edge_pin_layer -location [list $x_track $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Places one port on the north or south edge at x, snapped to a track.
proc place_at_x {port x edge} {
    global die_height edge_pin_layer
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    place_pin -pin_name $port -layer $edge_pin_layer -location [list [expr {round($x / 0.48) * 0.48}] $y] -force_to_die_boundary
}

# Places ports in a column along the west or east edge from y.
proc place_side_column {ports y pitch edge} {
    global die_width side_pin_layer
    set x [expr {$edge eq "east" ? $die_width : 0.0}]
    foreach port $ports {
        set y_track [expr {round($y / 0.42) * 0.42}]
        place_pin -pin_name $port -layer $side_pin_layer -location [list $x $y_track] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

source $flow_dir/$design/pins.tcl

# UNPLACED PORTS
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports left unplaced: $unplaced"
}

save_stage
