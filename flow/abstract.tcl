set stage abstract
source [file dirname [info script]]/load.tcl

# VIEWS FOR THE TOP
# The timing view is of the placed partition with ideal clocks, so the top
# reads it as an estimate until the partition has its clock tree.
write_abstract_lef $layout_dir/$design.lef
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow $layout_dir/${design}_slow.lib
