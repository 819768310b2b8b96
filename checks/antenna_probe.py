# klayout -b -r checks/antenna_probe.py -rd out=DIR
# Draws the two probe layouts of the stricter antenna check, each one gate
# whose Metal1 plate is 500 times the gate's area (Ant.b allows 200 without
# a diode, Ant.e 20,000 with one):
#   DIR/probe_late.gds   the diode joins the gate's net only through Metal2,
#                        so the Metal1 plate is etched with no diode on it;
#   DIR/probe_early.gds  the same diode joins the plate on Metal1.
# The kit's deck finds neither; the stricter deck must find Ant.b_Metal1 on
# the first alone. Only the layers that the antenna deck reads are drawn.
import os

import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def draw(path, diode_on_metal1):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))

    # Gate 0.2 um x 0.5 um (0.1 um2): GatPoly across an Activ strip, and a
    # GatPoly pad on the field with a contact up to Metal1.
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.4, -0.3, 0.6, 1.1)
    box(GATPOLY, 0.3, 1.1, 0.7, 1.5)
    box(CONT, 0.42, 1.22, 0.58, 1.38)
    # Metal1 plate of 50 um2 on the contact: a ratio of 500.
    box(METAL1, 0.0, 1.0, 10.0, 6.0)
    # Diode: 1 um2 of Activ with no GatPoly, with its contact to Metal1.
    box(ACTIV, 20.0, 1.0, 21.0, 2.0)
    box(CONT, 20.42, 1.42, 20.58, 1.58)
    box(METAL1, 20.2, 1.2, 20.8, 1.8)
    if diode_on_metal1:
        box(METAL1, 9.0, 1.2, 20.8, 1.8)
    else:
        # Via1 on the plate and on the diode's Metal1, joined by Metal2.
        box(VIA1, 9.4, 1.4, 9.59, 1.59)
        box(VIA1, 20.4, 1.4, 20.59, 1.59)
        box(METAL2, 9.2, 1.2, 20.8, 1.8)
    layout.write(path)


os.makedirs(out, exist_ok=True)  # noqa: F821 (set by klayout -rd)
draw(os.path.join(out, "probe_late.gds"), diode_on_metal1=False)  # noqa: F821
draw(os.path.join(out, "probe_early.gds"), diode_on_metal1=True)  # noqa: F821
print("ANTENNA PROBE: wrote probe_late.gds and probe_early.gds")
