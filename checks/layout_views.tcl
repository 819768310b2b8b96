# LIBRARIES
# Only the parasitic estimate needs them.
if {[info exists ::env(SPEF_OUT)]} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}

# NETLIST
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)

# ESTIMATED PARASITICS
# Before a level's final parasitics exist, its wires are estimated from the
# placement, so that the timing checks can run on any placed database.
if {[info exists ::env(SPEF_OUT)]} {
    source $::env(RC_SETTINGS)
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
