# NETLIST AND ABSTRACT OF A FINISHED LEVEL
set design $::env(DESIGN)
set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)

read_db $layout_dir/final.odb
write_verilog $handoff_dir/$design.v
if {$::env(WRITE_LEF) eq "1"} {
    write_abstract_lef $handoff_dir/$design.lef
}
