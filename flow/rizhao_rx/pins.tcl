# LANES
# Each top lane pin lies straight below the partition pin that it feeds, so
# that the top-level wire is a short vertical run on the same layer.
proc pin_centre_x {inst pin} {
    global dbu
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

for {set section 0} {$section < 4} {incr section} {
    set inst [$block findInst u_section$section]
    if {$inst eq "NULL"} {
        error "no instance u_section$section"
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        set top_lane [expr {4 * $section + $lane}]
        place_at_x lane_clk_$top_lane [pin_centre_x $inst lane_clk_$lane] south
        place_at_x lane_rst_n_$top_lane [pin_centre_x $inst lane_rst_n_$lane] south
        for {set bit 0} {$bit < 20} {incr bit} {
            place_at_x "lane_data_${top_lane}\[$bit\]" [pin_centre_x $inst "lane_data_${lane}\[$bit\]"] south
        }
    }
    place_at_x "sec_lock\[$section\]" [pin_centre_x $inst sec_lock] south
}

# PIXELS AND CLOCK
# The pixel outputs spread over the whole width of the SRAM array, split
# around the core clock pin at the middle. Bunched at the interface pitch in
# the middle, they drew the crossbar there, and with it the read data of all
# 16 banks into the middle column gap.
set middle [expr {$die_width / 2.0}]
place_at_x core_clk $middle north

set pixel_ports [concat [ports_like pix_valid] [ports_like pix_line] [ports_like pix_frame] [ports_like pix_data*]]
set sram_left $die_width
set sram_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne $partition_cell} {
        set box [$inst getBBox]
        set sram_left [expr {min($sram_left, double([$box xMin]) / $dbu)}]
        set sram_right [expr {max($sram_right, double([$box xMax]) / $dbu)}]
    }
}
set half [expr {[llength $pixel_ports] / 2}]
set pitch [expr {($middle - 10.0 - $sram_left) / $half}]
if {$pitch < $interface_pin_pitch} {
    error "pixel pins at $pitch um, under the $interface_pin_pitch um pitch"
}
place_edge_row [lrange $pixel_ports 0 [expr {$half - 1}]] [expr {$middle - 10.0 - $half * $pitch}] $pitch north
place_edge_row [lrange $pixel_ports $half end] [expr {$middle + 10.0}] $pitch north

# CONFIGURATION, RESET AND TEST
# These enter on the west edge beside the configuration decoder, starting
# above the partition row.
set partition_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_cell} {
        set partition_top [expr {max($partition_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set west_ports [concat [ports_like cfg_in_*] [ports_like cfg_out_*] [ports_like rst_n] \
    [ports_like scan_clk] [ports_like scan_en] [ports_like test_mode] \
    [ports_like scan_in*] [ports_like scan_out*]]
place_side_column $west_ports [expr {$partition_top + 20.0}] $side_pin_pitch west
