# SRAM READ REGISTERS
# The read path leaves under a nanosecond after the SRAM's clock to output,
# so each B_DOUT bit's register is fixed right at its pin, just outside the
# halo, and its net is kept free of buffers. Pins are 17.68 um apart and a
# scan flop is 18.24 um wide, so the bits alternate between the two rows
# nearest the pin edge.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round(0.48 * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]

foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

set fixed 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $sram_cells} {
        continue
    }
    set box [$sram getBBox]
    set pins_up [expr {[$sram getOrient] in {MX R180}}]
    foreach iterm [$sram getITerms] {
        if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            error "[$sram getName]/B_DOUT\[$bit\] drives [llength $loads] pins, not one register"
        }
        set register [[lindex $loads 0] getInst]
        if {![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} {
            error "[$sram getName]/B_DOUT\[$bit\] drives [$register getName], which is no flop"
        }

        set pin_box [$iterm getBBox]
        set width [[$register getMaster] getWidth]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
        set row_offset [expr {$bit % 2}]
        if {$pins_up} {
            set y [expr {[$box yMax] + $halo}]
            set y [expr {[$core yMin] + (($y - [$core yMin] + $row_step - 1) / $row_step + $row_offset) * $row_step}]
        } else {
            set y [expr {[$box yMin] - $halo - $row_step}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step - $row_offset) * $row_step}]
        }
        $register setOrient $row_orient($y)
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        $net setDoNotTouch 1
        incr fixed
    }
}
puts "read registers fixed at their SRAM pins: $fixed"

# SRAM TIE-OFFS
# Synthesis leaves one tie-high and one tie-low cell for every constant SRAM
# input (BIST port, masks, A_DLY and B_DLY), some 4,000 pins along all the
# pin edges. That one net fills the logic channels, so each pin gets a tie
# cell of its own beside it.
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
