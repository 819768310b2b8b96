set stage pdn
source [file dirname [info script]]/load.tcl

source $flow_dir/$design/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
