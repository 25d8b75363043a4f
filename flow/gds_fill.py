# Seal ring into the top cell, Activ, GatPoly and metal fill, and the PHY's fill keep-out
#
#   klayout -zz -r flow/gds_fill.py -rd input=SEALED.gds -rd output=OUT.gds

import sys

import pya

PHY_LEF = "views/serdes_phy.lef"
KEEP_OUT_UM = 50.0
CELL_MARGIN_UM = 1.5
SEAL_MARGIN_UM = 5.0
SQUARE_UM = 3.8
PITCH_UM = 4.6
POLY_WIDTH_UM = 1.2
POLY_SPACE_UM = 0.8
POLY_INSET_UM = 0.3
METALS = {"Metal2": (10, "vertical"), "Metal3": (30, "horizontal"),
          "Metal4": (50, "vertical"), "Metal5": (67, "horizontal")}
STRIP_WIDTH_UM = 1.0
STRIP_LENGTHS_UM = [4.0, 1.5]
STRIP_INSET_UM = 0.25
METAL_SPACE_UM = 0.45
MACRO_MIN_UM = 20.0
MACRO_MARGIN_UM = 2.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


# Seal ring
# Its shapes go into the top cell, so that the layout holds no cell that the database
# lacks.
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("sealring"):
        seal_cell = inst.cell_index
        inst.flatten()
        layout.prune_cell(seal_cell, -1)

activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
edge_seal = layout.layer(39, 0)
no_metal_fill = layout.layer(160, 0)

# Fill frame inside the seal ring
seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
frame = seal.holes().sized(-units(SEAL_MARGIN_UM))
if frame.is_empty():
    print("error: no seal ring (EdgeSeal) in the layout")
    sys.exit(1)

# Placed cells and the PHY keep-out
# The PHY's outline comes from its LEF, since its layout view holds only pins and fill.
with open(PHY_LEF) as lef:
    width, height = next(line.split()[1:4:2] for line in lef if line.split()[:1] == ["SIZE"])
phy_outline = pya.Box(0, 0, units(float(width)), units(float(height)))
cells = pya.Region()
macros = pya.Region()
keep_out = pya.Region()
for inst in top.each_inst():
    if inst.cell.name == "serdes_phy":
        box = phy_outline.transformed(inst.cplx_trans)
        cells.insert(box)
        keep_out.insert(box.enlarged(units(KEEP_OUT_UM), units(KEEP_OUT_UM)))
    else:
        cells.insert(inst.bbox())
    box = inst.bbox()
    if inst.cell.name == "serdes_phy" or box.width() > units(MACRO_MIN_UM) or box.height() > units(MACRO_MIN_UM):
        macros.insert(box)
if keep_out.is_empty():
    print("error: no serdes_phy instance in the layout")
    sys.exit(1)

# The analog nets run east from the PHY to their pads, and no fill may lie beside them
# there either, so the keep-out reaches the die edge over its own height.
for box in list(keep_out.each()):
    outline = box.bbox()
    keep_out.insert(pya.Box(outline.right, outline.bottom, frame.bbox().right, outline.top))
cells.merge()
macros.merge()

# Activ and GatPoly fill
# Squares of 3.8 um on a 4.6 um pitch, only where no cell stands, because a device layer
# must not overlap a placed cell. Each tile also carries two GatPoly strips across its
# whole width, so that neighbouring tiles join them into lines over the squares (the
# strips pass each square's edge by 0.4 um, at least 0.18 in the kit's fill rules). The
# kit's own pattern (3.4 um squares on 5 um) left the die at 34.2% Activ and 13.7%
# GatPoly, under the 35% and 15% it needs.
square = layout.create_cell("activ_fill_square")
margin = units((PITCH_UM - SQUARE_UM) / 2.0)
square.shapes(activ_fill).insert(pya.Box(margin, margin, margin + units(SQUARE_UM), margin + units(SQUARE_UM)))
for strip in range(2):
    y0 = margin + units(POLY_INSET_UM + strip * (POLY_WIDTH_UM + POLY_SPACE_UM))
    square.shapes(poly_fill).insert(pya.Box(0, y0, units(PITCH_UM), y0 + units(POLY_WIDTH_UM)))
region = frame - cells.sized(units(CELL_MARGIN_UM)) - keep_out
top.fill_region(region, square.cell_index(), pya.Box(0, 0, units(PITCH_UM), units(PITCH_UM)), None)
placed = sum(max(inst.na, 1) * max(inst.nb, 1) for inst in top.each_inst()
             if inst.cell_index == square.cell_index())
print(f"activ fill: {placed} squares in {region.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

# Metal fill
# The kit's metal filler left Metal2 to Metal4 at 14 to 25% in the 800 um windows
# beside the PHY, because its squares need a few um clear between the routes. These
# are strips of the least width (1 um) along each layer's routing direction, 0.7 um
# from the wires (0.42 in the rules), first long and then short ones in what is left.
# They stay off macros and pads, whose own layouts carry their metal.
metal_free = frame - macros.sized(units(MACRO_MARGIN_UM)) - keep_out
for name, (number, direction) in METALS.items():
    wires = pya.Region()
    for datatype in (0, 2, 23, 24):
        index = layout.find_layer(number, datatype)
        if index is not None:
            wires += pya.Region(top.begin_shapes_rec(index))
    free = metal_free - wires.sized(units(METAL_SPACE_UM))
    placed = 0
    for length in STRIP_LENGTHS_UM:
        across = (STRIP_WIDTH_UM + 2 * STRIP_INSET_UM, length + 2 * STRIP_INSET_UM)
        size = across if direction == "vertical" else across[::-1]
        tile = layout.create_cell(f"{name.lower()}_fill_{length:g}")
        inset = units(STRIP_INSET_UM)
        tile.shapes(layout.layer(number, 22)).insert(
            pya.Box(inset, inset, units(size[0]) - inset, units(size[1]) - inset))
        left = pya.Region()
        top.fill_region(free, tile.cell_index(), pya.Box(0, 0, units(size[0]), units(size[1])),
                        None, left, pya.Vector(0, 0), None)
        placed += sum(max(inst.na, 1) * max(inst.nb, 1) for inst in top.each_inst()
                      if inst.cell_index == tile.cell_index())
        free = left
    print(f"{name} fill: {placed} strips")

# Metal fill keep-out
# NoMetFiller keeps the kit's filler, which adds TopMetal1 and TopMetal2, out of the PHY
# keep-out.
for polygon in keep_out.each():
    top.shapes(no_metal_fill).insert(polygon)

layout.write(output)
