include = ["signoff/rizhao_rx.limits.toml", "signoff/rizhao_rx.common.toml"]
design = "design.json"
# The kit's density deck and the fill's shapes add to the decks' time at
# this size.
patience = 2

# The section's timing views, one a corner, as the layout writes them. An
# early run before all three exist may point the missing ones at another by -D.
[vars]
SECTION_LIB_SLOW = "build/rx_section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/rx_section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/rx_section/layout/rx_section_fast.lib"
SECTION_LEF = "build/rx_section/layout/rx_section.lef"
SECTION_GDS = "build/rx_section/layout/final.gds"
SECTION_REPORT = "build/signoff/rx_section/report.json"

[files]
synth = "build/rizhao_rx/synth/rizhao_rx.v"
def = "build/rizhao_rx/layout/final.def"
gds = "build/rizhao_rx/layout/final.gds"

# AREA TARGET
# Release 1.3's base top placed 21,473 cells. The 84 spare groups add 1,344
# with their tie cells, and nothing else may grow.
[[goal]]
figure = "placed_cells"
max = 22817
