# SRAM REGISTERS
# Every register on an SRAM pin is fixed beside that pin, just outside the
# halo, so that the bank's wires leave the pin edge as register inputs and
# outputs and never run along the channel to a register placed elsewhere.
# The read path leaves under a nanosecond after the SRAM's clock to output,
# so the B_DOUT registers take the two rows nearest the pin edge and their
# nets are kept free of buffers. The input registers take the next three
# rows, with room between them and the pins for the hold delay cells.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round(0.48 * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]
set input_pins {A_DIN A_ADDR A_MEN A_WEN B_ADDR B_MEN B_REN}

foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc register_driving {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_sdfrbp* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Bottom of the row that lies a given number of rows out from the pin edge.
proc row_y {sram row} {
    global core halo row_step
    set box [$sram getBBox]
    if {[$sram getOrient] in {MX R180}} {
        set y [expr {[$box yMax] + $halo}]
        return [expr {[$core yMin] + (($y - [$core yMin] + $row_step - 1) / $row_step + $row) * $row_step}]
    }
    set y [expr {[$box yMin] - $halo - $row_step}]
    return [expr {[$core yMin] + (($y - [$core yMin]) / $row_step - $row) * $row_step}]
}

# Fixes cells, each given with the x that it should centre on, in the
# first of the rows (given by their y) where it lands nearest that x without
# overlap. Each cell takes room for its next larger size, so that sizing
# stays legal, times a spread that keeps pin access and repair room. A group
# of rows must be filled in one call.
proc fix_in_rows {entries ys {spread 1.0}} {
    global core site_step row_orient
    array set row_end {}
    foreach y $ys {
        set row_end($y) -1000000000
    }
    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry inst centre
        set width [[$inst getMaster] getWidth]
        set room [expr {round($spread * ($width + ($width / 6 / $site_step + 1) * $site_step))}]
        set room [expr {(($room + $site_step - 1) / $site_step) * $site_step}]
        set x [expr {$centre - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
        set best {}
        foreach y $ys {
            set start [expr {max($x, $row_end($y))}]
            if {$best eq {} || $start < [lindex $best 1]} {
                set best [list $y $start]
            }
        }
        lassign $best y start
        set row_end($y) [expr {$start + $room}]
        $inst setOrient $row_orient($y)
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
    }
}

# SRAM TIE-OFFS
# Synthesis leaves one tie-high and one tie-low cell for every constant SRAM
# input (BIST port, masks, A_DLY and B_DLY), some 4,100 pins along all the
# pin edges. A tie cell per pin, fixed behind the input registers, made the
# repair add a second one beside each pin and leave the first unconnected:
# 8,193 tie cells in all. Here each run of up to eight neighbouring pins of
# one value on one edge (the cells' fanout limit, about 30 um of edge)
# shares a tie cell, fixed in the first two rows outside the halo next to
# the read registers, right in front of the middle pin of its run. The rest
# of the tie loads get their own cells.
set tie_fanout 8
set tie_masters {hi sg13g2_tiehi lo sg13g2_tielo}

proc tie_value {net} {
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName] -> value]} {
            return $value
        }
    }
    return ""
}

set tie_count 0
set tie_rows {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $sram_cells} {
        continue
    }
    set constant_pins {hi {} lo {}}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set value [tie_value $net]
        if {$value ne ""} {
            set box [$iterm getBBox]
            dict lappend constant_pins $value [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set row_entries {0 {} 1 {}}
    dict for {value pins} $constant_pins {
        set pins [lsort -integer -index 1 $pins]
        set master [[ord::get_db] findMaster [dict get $tie_masters $value]]
        set port [expr {$value eq "hi" ? "L_HI" : "L_LO"}]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set run [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
            set name [$sram getName]_tie_${value}_$first
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $port] connect $net
            foreach pin $run {
                [lindex $pin 0] disconnect
                [lindex $pin 0] connect $net
            }
            $net setDoNotTouch 1
            set middle [lindex $run [expr {[llength $run] / 2}] 1]
            dict lappend row_entries [expr {$value eq "hi"}] [list $tie $middle]
            incr tie_count
        }
    }
    dict set tie_rows $sram $row_entries
}
puts "SRAM tie cells, one per run of up to $tie_fanout pins: $tie_count"

repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

set fixed 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $sram_cells} {
        continue
    }
    set read_entries {0 {} 1 {}}
    set wanted {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        regexp {^([A-Z_]+)} $pin -> bus
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[regexp {^B_DOUT\[(\d+)\]$} $pin -> bit]} {
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            set register [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} {
                error "[$sram getName]/$pin drives [llength $loads] pins, not one register"
            }
            [$iterm getNet] setDoNotTouch 1
            dict lappend read_entries [expr {$bit % 2}] [list $register $centre]
        } elseif {$bus in $input_pins} {
            set register [register_driving $iterm]
            if {$register eq "NULL"} {
                error "[$sram getName]/$pin is not driven by a register"
            }
            dict lappend wanted $register $centre
            set bank_sram([$register getName]) $sram
        }
    }
    # Registers on two pins (the enables) centre between them.
    set input_entries {}
    dict for {register xs} $wanted {
        lappend input_entries [list $register [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
    }
    set ties [dict get $tie_rows $sram]
    fix_in_rows [concat [dict get $read_entries 0] [dict get $ties 0]] [list [row_y $sram 0]]
    fix_in_rows [concat [dict get $read_entries 1] [dict get $ties 1]] [list [row_y $sram 1]]
    fix_in_rows $input_entries [lmap row {2 3 4} {row_y $sram $row}]
    incr fixed [expr {[llength [dict get $read_entries 0]] + [llength [dict get $read_entries 1]] + [llength $input_entries]}]
}
puts "SRAM registers fixed at their pins: $fixed"

# LOGIC IN THE BANDS
# Each bank's write multiplexer (an AND-OR of the four sections' pairs) is
# fixed in the band below the array, right under the registers that it
# feeds, and each bank's read address logic and each crossbar bit in the
# band above, under their own registers or pixel pins. Every bank bus then
# climbs the column gap or flank next to its bank, and the wide spreading
# to and from all banks runs along the bands, not along the channels.
# Left to the placer, the multiplexers, read address logic and crossbar all
# sat in the middle, and the 672 write and 512 read nets of the banks
# climbed the middle gap. Fixed in the channels instead, the multiplexers
# drew the sections' pairs along the channels, which then overflowed.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {sdfrbp|dllrq|slgcp|tiehi|tielo} [$master getName]]}]
}

# Logic cells behind a register's D pin, back to other registers or ports.
proc fan_in_logic {register} {
    set found {}
    set pending [list [$register findITerm D]]
    array set seen {}
    while {$pending ne {}} {
        set pending [lassign $pending pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [info exists seen([$inst getName])] || ![is_logic $inst]} {
                continue
            }
            set seen([$inst getName]) 1
            lappend found $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
    return $found
}

# Entries {cell x} for the logic behind a list of {register target x} that
# serves one target alone, centred on the mean x of its registers. Shared
# cells stay with the placer: fixed at the mean of all their registers,
# they doubled the overflow of the global route.
proc owned_logic {claims} {
    set owners [dict create]
    foreach claim $claims {
        lassign $claim register target x
        foreach inst [fan_in_logic $register] {
            dict lappend owners $inst [list $target $x]
        }
    }
    set entries {}
    dict for {inst found} $owners {
        if {[llength [lsort -unique [lmap item $found {lindex $item 0}]]] == 1} {
            lappend entries [list $inst [expr {round([tcl::mathop::+ {*}[lmap item $found {lindex $item 1}]] / double([llength $found]))}]]
        }
    }
    return $entries
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Rows of a band, counted away from an edge of the array.
proc band_rows {edge upwards count} {
    global core row_step
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        if {$upwards} {
            lappend rows [expr {[$core yMin] + (($edge - [$core yMin] + $row_step - 1) / $row_step + $row) * $row_step}]
        } else {
            lappend rows [expr {[$core yMin] + (($edge - [$core yMin]) / $row_step - 1 - $row) * $row_step}]
        }
    }
    return $rows
}

set array_bottom [$core yMax]
set array_top [$core yMin]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] in $sram_cells} {
        set array_bottom [expr {min($array_bottom, [[$sram getBBox] yMin] - $halo)}]
        set array_top [expr {max($array_top, [[$sram getBBox] yMax] + $halo)}]
    }
}

set write_claims {}
set address_claims {}
foreach name [array names bank_sram] {
    set register [$block findInst $name]
    regexp {^u_bank(\d+)} $name -> bank
    set claim [list $register $bank [centre_x $register]]
    if {[regexp {\.wr_} $name]} {
        lappend write_claims $claim
    } else {
        lappend address_claims $claim
    }
}
set write_logic [owned_logic $write_claims]
fix_in_rows $write_logic [band_rows [expr {$array_bottom - $write_mux_offset * $row_step}] 0 $write_mux_rows] 2.5

set crossbar_claims {}
foreach inst [$block getInsts] {
    if {[regexp {^u_crossbar\.pix_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        set pin [lindex [[$block findBTerm "pix_data\[$bit\]"] getBPins] 0]
        set box [$pin getBBox]
        lappend crossbar_claims [list $inst $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set crossbar_logic [owned_logic $crossbar_claims]
set address_logic [owned_logic $address_claims]
# The crossbar sits under the pixel pins, so that the read data fan out
# along the free middle of the band. The read address logic, which drives
# down into the array, sits at the array's edge.
fix_in_rows $crossbar_logic [band_rows [expr {[$core yMax] - 6 * $row_step}] 0 30] 4.0
fix_in_rows $address_logic [band_rows $array_top 1 10] 2.5
puts [format "logic fixed in the bands: %d write multiplexer, %d crossbar (%d bits), %d read address cells" \
    [llength $write_logic] [llength $crossbar_logic] [llength $crossbar_claims] [llength $address_logic]]

# CLOCK ROOT
# The core clock mux is the root of the tree and stands right below the
# core_clk pin. Left to the placer it went down beside the partitions, and
# the tree would have begun with a wire across the whole core.
set clock_mux [$block findInst u_core_clk_mux.u_mux]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
fix_in_rows [list [list $clock_mux [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]] \
    [band_rows [expr {[$core yMax] - 2 * $row_step}] 0 1]

# LANE PORT BUFFERS
# Each lane port reaches its partition pin through one buffer in the band
# below the partitions, right under that pin. A lane's 20 data buffers and
# its reset buffer are one cell in one row, each at the same offset from its
# pin, so that every bit of the lane sees the same delay. The clock buffer
# takes the row above. Repair must leave them as they are.
proc buffer_port {port master y} {
    global block core site_step row_orient
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
        error "$port does not meet one partition pin alone"
    }
    set load [lindex $loads 0]
    set cell [[ord::get_db] findMaster $master]
    set name [string map {\[ _ \] {}} $port]
    set buffer [odb::dbInst_create $block $cell ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    $load disconnect
    $load connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffered setDoNotTouch 1

    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$cell getWidth]) / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_step) * $site_step}]
    $buffer setOrient $row_orient($y)
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
}

set data_row [$core yMin]
set clock_row [expr {[$core yMin] + $row_step}]
set port_buffers 0
for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit 0} {$bit < 20} {incr bit} {
        buffer_port "lane_data_${lane}\[$bit\]" $lane_data_buffer $data_row
    }
    buffer_port lane_rst_n_$lane $lane_data_buffer $data_row
    buffer_port lane_clk_$lane $lane_clock_buffer $clock_row
    incr port_buffers 22
}
global_connect
puts "lane port buffers fixed below the partitions: $port_buffers"
