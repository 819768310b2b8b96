include = ["signoff/rizhao_rx.limits.toml", "signoff/rizhao_rx.common.toml", "signoff/rizhao_rx_eco.toml"]
design = "build/eco5/src/design.json"
# The kit's density deck and the fill's shapes add to the decks' time at
# this size.
patience = 2

# ECO 5 changes the partition alone: its views, abstract, GDS and run.
[vars]
SECTION_LIB_SLOW = "build/eco5/section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/eco5/section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/eco5/section/layout/rx_section_fast.lib"
SECTION_LEF = "build/eco5/section/layout/rx_section.lef"
SECTION_GDS = "build/eco5/section/layout/final.gds"
SECTION_REPORT = "build/signoff/rx_section_eco5/report.json"

# The top's own netlist and layout are ECO 1's. The GDS holds the new
# partition and the top's fill drawn again around it.
[files]
synth = "build/eco1/synth/rizhao_rx.v"
def = "build/eco5/layout/final.def"
gds = "build/eco5/layout/final.gds"
