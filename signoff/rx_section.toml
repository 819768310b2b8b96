include = ["signoff/rx_section.limits.toml", "signoff/rx_section.common.toml"]
design = "designs/rx_section.json"

# The bench folder of the partition's own bench.
[vars]
SECTION_TB = "tb"

[files]
synth = "build/rx_section/synth/rx_section.v"
def = "build/rx_section/layout/final.def"
gds = "build/rx_section/layout/final.gds"

# AREA AND POWER TARGETS
# Release 1.3 placed 21,089 cells. The 25 spare groups add 400 with their
# tie cells, and nothing else may grow. Setup slack is kept to 0.1 ns at
# the slow corner, so no margin goes for area.
[[goal]]
figure = "placed_cells"
max = 21489

[[goal]]
figure = "setup_slack_ns"
min = 0.1
