# REPAIR OPTIONS ON ROUTES
# laypnr also buffers nets against what their switching neighbours may do
# to them (resets, inputs of blocks, wires over the SRAMs and partitions),
# which no limit of this design asks for. On the top's global routes that
# put 56,000 buffers into 44,000 nets, so these cures are turned off.
set_signoff_parts -noise_cures 0

# LEGALIZING OPTIONS
# The default pass, given the partition pins' diodes, moved other cells by
# up to 700 um; the diamond legalizer keeps the moves within a few rows.
set legalize_options {-use_diamond_legalizer}
