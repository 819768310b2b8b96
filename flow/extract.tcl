# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more
# wire capacitance and the fast one 12% less, the spread of the kit's other
# rule sets, by rescaling the capacitance unit of the SPEF. The file of
# each corner stays beside the final database.
set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_file $layout_dir/[expr {[info exists spef_stem] ? $spef_stem : "final"}]_$corner.spef
write_spef $spef_file
set channel [open $spef_file]
set text [read $channel]
close $channel
set channel [open $spef_file w]
puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rc_scale PF"]
close $channel
read_spef $spef_file
