# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES...
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
set_thread_count 4

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's register-by-register RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
# The top is built around the hardened partition, which stays an instance.
read_rtl -top $top {*}$sources
if {$top eq "rizhao_rx"} {
    read_rtl -blackbox rx_section
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates and clock muxes stay as written, including gates
# whose enable is always on.
set_dont_touch [get_cells -quiet {*u_icg *u_mux}]

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

set clocks {}
foreach clock [all_clocks] {
    lappend clocks "[get_name $clock]\t[llength [all_registers -clock $clock -cells]]"
}
set channel [open $out/flops_by_clock.txt w]
puts $channel [join $clocks \n]
close $channel
