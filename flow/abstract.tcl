set stage abstract
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# VIEWS FOR THE TOP
# Each corner's timing view is written in a session that loads that corner
# alone, from extracted parasitics. With several corners loaded, the fast
# view took the slow clock to output and hid hold misses at the top. The
# SDC copy has no driving cells, which would otherwise be counted into every
# arc of the view.
source $flow_dir/extract.tcl
write_timing_model -library_name ${design}_$corner $layout_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $layout_dir/$design.lef
}
