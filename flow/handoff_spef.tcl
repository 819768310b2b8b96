set layout_dir $::env(LAYOUT_DIR)
set design $::env(DESIGN)
set_thread_count 4

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $layout_dir/final.def

# VIA RESISTANCE
# The database carries no resistance for the cut layers, so the extraction
# would count every via as a short. Each takes its value from the
# technology LEF, as sign-off's own extraction does.
set channel [open $::env(TECH_LEF)]
set layer {}
set type {}
set cuts {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type {}
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
}
close $channel
if {![dict size $cuts]} {
    error "no cut layer resistance in $::env(TECH_LEF)"
}
dict for {name ohms} $cuts {
    set found [[ord::get_db_tech] findLayer $name]
    if {$found eq "NULL"} {
        error "cut layer $name is not in the database"
    }
    $found setResistance $ohms
}
puts "cut layers: $cuts"

# EXTRACTION
# One extraction at the kit's nominal rules. The slow corner takes 12% more
# wire capacitance and the fast one 12% less, by the capacitance unit of
# each corner's file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(SPEF_DIR)/$design.raw.spef
write_spef $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit in the written parasitics"
    }
    set channel [open $::env(SPEF_DIR)/${design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
