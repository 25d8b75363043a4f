"""Writes the SerDes PHY's layout view: its pins, and fill that stands for its layout.

    $PYTHON_EXE views/serdes_phy_gds.py OUTPUT.gds

The PHY comes as figures only, so the chip's GDS has no layout for it. Each 800 um
density window over it then counts an empty 360 x 640 um hole, and no fill around it
can make that up. The view holds fill shapes at the densities that the PHY's own layout
must reach (points for the PHY team in the integration notes), so that the chip's
density checks read the PHY as the finished layout will be. Fill layers draw no device,
so sign-off still treats the PHY as a black box.
"""

import sys

import pya

from serdes_phy_views import (ANALOG_PIN_DEPTH, ANALOG_PIN_LAYER, ANALOG_PINS, DIGITAL_PIN_DEPTH,
                              DIGITAL_PIN_HEIGHT, DIGITAL_PIN_LAYERS, DIGITAL_PINS, HEIGHT,
                              SUPPLY_MARGIN, SUPPLY_PINS, WIDTH, analog_pin_y, digital_pin_y)

# Kit layer numbers: drawing, pin and label datatypes, and fill
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING = 0
PIN = 2
LABEL = 25
FILL = 22
ACTIV = 1
GATPOLY = 5

# Fill inside the outline
# 6 um from the edges keeps it clear of every pin and of routes that reach them.
INSET_UM = 6.0
PITCH_UM = 4.6
ACTIV_SQUARE_UM = 3.8
POLY_WIDTH_UM = 1.2
POLY_SPACE_UM = 0.8
POLY_INSET_UM = 0.3
METAL_SQUARE_UM = 3.2
FILL_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

layout = pya.Layout()
layout.dbu = 0.001
phy = layout.create_cell("serdes_phy")


def units(value):
    return int(round(value / layout.dbu))


def box(x0, y0, x1, y1):
    return pya.Box(units(x0), units(y0), units(x1), units(y1))


def add_pin(name, layer, shape):
    number = LAYERS[layer]
    phy.shapes(layout.layer(number, DRAWING)).insert(shape)
    phy.shapes(layout.layer(number, PIN)).insert(shape)
    phy.shapes(layout.layer(number, LABEL)).insert(pya.Text(name, pya.Trans(shape.center())))


# Pins, as the LEF places them
for (name, _), y in zip(DIGITAL_PINS, digital_pin_y()):
    for layer in DIGITAL_PIN_LAYERS:
        add_pin(name, layer, box(0, y - DIGITAL_PIN_HEIGHT / 2, DIGITAL_PIN_DEPTH, y + DIGITAL_PIN_HEIGHT / 2))

for (name, height), y in zip(ANALOG_PINS, analog_pin_y()):
    add_pin(name, ANALOG_PIN_LAYER, box(WIDTH - ANALOG_PIN_DEPTH, y - height / 2, WIDTH, y + height / 2))

for name, _, x0, x1 in SUPPLY_PINS:
    add_pin(name, "TopMetal1", box(x0, SUPPLY_MARGIN, x1, HEIGHT - SUPPLY_MARGIN))

# Fill pattern
# The chip's own Activ and GatPoly pattern (flow/gds_fill.py), and a metal square on
# each of Metal1 to Metal5
tile = layout.create_cell("serdes_phy_fill")
margin = (PITCH_UM - ACTIV_SQUARE_UM) / 2
tile.shapes(layout.layer(ACTIV, FILL)).insert(box(margin, margin, margin + ACTIV_SQUARE_UM, margin + ACTIV_SQUARE_UM))
for strip in range(2):
    y0 = margin + POLY_INSET_UM + strip * (POLY_WIDTH_UM + POLY_SPACE_UM)
    tile.shapes(layout.layer(GATPOLY, FILL)).insert(box(0, y0, PITCH_UM, y0 + POLY_WIDTH_UM))
metal_margin = (PITCH_UM - METAL_SQUARE_UM) / 2
for layer in FILL_METALS:
    tile.shapes(layout.layer(LAYERS[layer], FILL)).insert(
        box(metal_margin, metal_margin, metal_margin + METAL_SQUARE_UM, metal_margin + METAL_SQUARE_UM))

columns = int((WIDTH - 2 * INSET_UM) // PITCH_UM)
rows = int((HEIGHT - 2 * INSET_UM) // PITCH_UM)
phy.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(pya.Vector(units(INSET_UM), units(INSET_UM))),
                             pya.Vector(units(PITCH_UM), 0), pya.Vector(0, units(PITCH_UM)), columns, rows))

# The view is one cell, as the LEF's FOREIGN names it
phy.flatten(True)

if len(sys.argv) != 2:
    print("usage: serdes_phy_gds.py OUTPUT.gds")
    sys.exit(1)
layout.write(sys.argv[1])
print(f"serdes_phy: {columns} x {rows} fill tiles, {len(DIGITAL_PINS) + len(ANALOG_PINS) + len(SUPPLY_PINS)} pins")
