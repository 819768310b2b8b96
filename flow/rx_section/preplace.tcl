# CAPTURE GROUPS
# Each lane's capture register is fenced into a box right above its pins,
# centred on the lane clock pin. The capture flops are the first flops after
# the pins, and the fence keeps their data wires short and alike.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

for {set lane 0} {$lane < 4} {incr lane} {
    set clock_pin [[$block findBTerm lane_clk_$lane] getBBox]
    set centre [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
    set half_width [expr {round($capture_region_width * $dbu / 2)}]
    set bottom [$core yMin]
    set top [expr {$bottom + round($capture_region_height * $dbu)}]

    set region [odb::dbRegion_create $block capture_lane$lane]
    odb::dbBox_create $region [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top
    $region setRegionType EXCLUSIVE

    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane${lane}?*capture_word*" [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members != 20} {
        error "lane $lane has $members capture flops, not 20"
    }
}

# PORT BUFFERS
# Every switching port gets a buffer. A lane data buffer joins its lane's
# capture fence, so that it stays beside the pin and the data wires stay
# alike. Clock inputs and the test controls under case analysis are left to
# the tree and to repair.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
for {set lane 0} {$lane < 4} {incr lane} {
    set region [$block findRegion capture_lane$lane]
    set members 0
    foreach bterm [$block getBTerms] {
        if {![string match "lane_data_${lane}\\\[*" [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                $region addInst $inst
                incr members
            }
        }
    }
    if {$members != 20} {
        error "lane $lane has $members data port buffers, not 20"
    }
}
