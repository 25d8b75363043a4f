# Layout picture with the ECO's new cells marked (klayout -zz -r, with -rd layout=, -rd cells= and -rd image=)

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
views = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [
    os.path.join(srams, f"RM_IHPSG13_{size}_c2_bm_bist.lef")
    for size in ("1P_512x16", "1P_256x16", "1P_256x32", "2P_512x32")
] + [os.path.join(views, "serdes_phy.lef")]

# Places of the new cells, from the DEF's components
with open(cells) as handle:
    wanted = set(line.strip() for line in handle if line.strip())
places = []
with open(layout) as handle:
    inside = False
    entry = ""
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        entry += line
        if not line.rstrip().endswith(";"):
            continue
        words = entry.split()
        entry = ""
        if words[1] in wanted and "(" in words:
            at = words.index("(")
            places.append((int(words[at + 1]), int(words[at + 2])))

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# Power straps and the top metals hide the cells, so only the lower layers are shown
hidden = ("TopMetal", "TopVia", "Metal5", "Via4", "Metal4", "Via3")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(name in properties.name or name in properties.source for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# Markers
# A cell is a few microns wide, a pixel here about three, so each new cell gets a
# ring 40 um across on a layer of its own.
cell_view = view.cellview(0)
top = cell_view.cell
marks = cell_view.layout().layer(pya.LayerInfo(1000, 0, "eco_cells"))
dbu = cell_view.layout().dbu
for x, y in places:
    centre = pya.DPoint(x / 1000.0, y / 1000.0)
    outer = pya.DBox(centre.x - 20, centre.y - 20, centre.x + 20, centre.y + 20)
    inner = pya.DBox(centre.x - 14, centre.y - 14, centre.x + 14, centre.y + 14)
    ring = pya.Region(outer.to_itype(dbu)) - pya.Region(inner.to_itype(dbu))
    top.shapes(marks).insert(ring)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
properties.name = "ECO cells"
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 800)
print(f"{len(places)} cells marked")
