include = ["signoff/rizhao_rx.limits.toml", "signoff/rizhao_rx.common.toml", "signoff/rizhao_rx_eco.toml"]
design = "build/eco1/src/design.json"
# The kit's density deck and the fill's shapes add to the decks' time at
# this size.
patience = 2

# The partition is not touched by the ECO: the same views as the base top.
[vars]
SECTION_LIB_SLOW = "build/rx_section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/rx_section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/rx_section/layout/rx_section_fast.lib"
SECTION_LEF = "build/rx_section/layout/rx_section.lef"
SECTION_GDS = "build/rx_section/layout/final.gds"
SECTION_REPORT = "build/signoff/rx_section/report.json"

# The resynthesized patched RTL, and the ECO's layout on the base top.
[files]
synth = "build/eco1/synth/rizhao_rx.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"
