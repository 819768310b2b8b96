# TREE BUILDER OPTIONS
# laypnr spends skew on data paths unless -max_skew bounds it, and that skew
# would not show in the partition's timing view at the top. It also copies
# clock muxes and gates where that saves latency, which the RTL checks
# cannot follow.
set tree_options {-max_skew 0.15 -no_gate_clones}
set scan_tree_options {-no_gate_clones}
