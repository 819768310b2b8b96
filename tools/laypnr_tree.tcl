# TREE BUILDER OPTIONS
# laypnr spends skew on data paths unless -max_skew bounds it, and that skew
# would not show in the partition's timing view at the top. It also copies
# clock muxes and gates where that saves latency, which the RTL checks
# cannot follow.
set tree_options {-max_skew 0.15 -no_gate_clones}
set scan_tree_options {-no_gate_clones}

# REPAIR OPTIONS
# With the shift mode's reset paths missed by over 4 ns, setup repair sizes
# every cell together and took 23,000 down, mostly the buf_1 chains from the
# bank read registers to the crossbar, which then missed by 0.5 ns once
# extracted. Cells are only sized up.
set setup_repair_options {-skip_size_down}
