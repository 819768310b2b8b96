include = ["signoff/rizhao_rx.limits.toml", "signoff/rizhao_rx.common.toml"]
design = "design.json"

# The section's timing views, one a corner, as the layout writes them. An
# early run before all three exist may point the missing ones at another by -D.
[vars]
SECTION_LIB_SLOW = "build/rx_section/layout/rx_section_slow.lib"
SECTION_LIB_TYPICAL = "build/rx_section/layout/rx_section_typ.lib"
SECTION_LIB_FAST = "build/rx_section/layout/rx_section_fast.lib"

[files]
synth = "build/rizhao_rx/synth/rizhao_rx.v"
def = "build/rizhao_rx/layout/final.def"
gds = "build/rizhao_rx/layout/final.gds"

