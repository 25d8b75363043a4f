"""Keep-out and analog-net check of the SerDes PHY in the final layout."""

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
    import klayout.tl as ktl
except ImportError:
    print("error: no klayout module in this Python; run it with $PYTHON_EXE")
    print("PHY_ISOLATION FAIL")
    sys.exit(1)

RESULTS = "build/flow/results/ihp-sg13g2/amaryllis/base"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEFS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

SIGNAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
SUPPLY_STACK = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
STACK = SIGNAL_STACK + SUPPLY_STACK
KEEP_OUT_UM = 50.0
PHY = "u_phy"
PHY_MASTER = "serdes_phy"
PAD_MASTER = "sg13g2_IOPadAnalog"
ANALOG_PINS = ["rxp", "rxn", "txp", "txn", "avdd[0]", "avdd[1]", "avss[0]", "avss[1]"]
SUPPLY_PINS = ["VDD", "VSS"]
PAD_RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
PAD_RING_CELLS = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad_*"]
# DEF orientations as KLayout rotation codes and mirror flags
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def give_up(text):
    print(f"error: {text}")
    print("PHY_ISOLATION FAIL")
    sys.exit(1)


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, check, passed, text):
        status = "pass" if passed else "FAIL"
        if passed is None:
            status = "info"
        elif not passed:
            self.failures += 1
        print(f"{status:5} {check:18} {text}")


def read_layer_map(path):
    """GDS layer and datatype of each routing and cut layer, drawing and pin purposes."""
    layers = {name: [] for name in STACK}
    fill = {name: [] for name in STACK}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in layers:
                continue
            purposes = fields[1].split(",")
            pair = (int(fields[2]), int(fields[3]))
            if "FILL" in purposes:
                fill[fields[0]].append(pair)
            elif set(purposes) & {"NET", "SPNET", "VIA", "PIN", "LEFPIN"} and pair not in layers[fields[0]]:
                layers[fields[0]].append(pair)
    return layers, fill


def read_lef_macro(path, name):
    """Size and pin rectangles (by pin and layer) of one LEF macro, in microns."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = fields[1] == name
                continue
            if not inside:
                continue
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = []
            elif fields[0] == "OBS":
                pin = None
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and pin is not None:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                pins[pin].append((layer, x0, y0, x1, y1))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                break
    if size is None:
        give_up(f"no macro {name} in {path}")
    return size, pins


def read_def(path, wanted_nets):
    """Rows, placed components and the connections of some nets from a DEF."""
    units = 1000
    rows = []
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "ROW":
                x, y = int(fields[3]), int(fields[4])
                rows.append((x, y, x + int(fields[7]) * int(fields[11])))
            elif fields[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = fields[0]
            elif fields[0] == "END":
                section = None
            elif section == "COMPONENTS" and fields[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[fields[1]] = (fields[2], int(match.group(1)), int(match.group(2)),
                                             match.group(3))
            elif section in ("SPECIALNETS", "NETS"):
                if fields[0] == "-":
                    name = fields[1].replace("\\", "")
                    current = name if name in wanted_nets else None
                    if current:
                        nets[current] = []
                if current:
                    text = line.split("+")[0]
                    nets[current] += re.findall(r"\( (\S+) (\S+) \)", text)
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    # The core is the rows' extent. A ROW gives no height, so the row pitch stands in.
    heights = sorted({y for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = kdb.Box(min(row[0] for row in rows), heights[0], max(row[2] for row in rows),
                   heights[-1] + pitch) if rows else kdb.Box()
    return units, core, components, nets


def placement(component, size, dbu_per_um):
    """KLayout transformation of a DEF component whose LEF origin is at 0, 0."""
    _, x, y, orientation = component
    rotation, mirror = ORIENTATIONS[orientation]
    turn = kdb.Trans(rotation, mirror, 0, 0)
    box = turn * kdb.Box(0, 0, round(size[0] * dbu_per_um), round(size[1] * dbu_per_um))
    return kdb.Trans(x - box.left, y - box.bottom) * turn


def pin_region(pins, names, trans, dbu_per_um, layers=None):
    region = kdb.Region()
    for name in names:
        for layer, x0, y0, x1, y1 in pins.get(name, []):
            if layers is None or layer in layers:
                box = kdb.Box(round(x0 * dbu_per_um), round(y0 * dbu_per_um),
                              round(x1 * dbu_per_um), round(y1 * dbu_per_um))
                region.insert(trans * box)
    return region


def shapes(layout, top, pairs, window, skip=(), only=None):
    """Shapes of the given layers in a window, leaving out cells whose names match a
    pattern in skip, or taking only those of the cell named only."""
    region = kdb.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found = top.begin_shapes_rec_touching(index, window)
            for pattern in skip:
                found.unselect_cells(pattern)
            if only is not None:
                found.unselect_all_cells()
                found.select_cells(only)
            region += kdb.Region(found)
    region &= kdb.Region(window)
    region.merge()
    return region


def connected(regions, stack, seeds):
    """Polygons of each layer in a stack that are joined to the seed polygons."""
    cluster = {name: regions[name].interacting(seeds[name]) for name in stack}
    while True:
        grown = 0
        for index, name in enumerate(stack):
            neighbours = cluster[name].dup()
            if index > 0:
                neighbours += cluster[stack[index - 1]]
            if index + 1 < len(stack):
                neighbours += cluster[stack[index + 1]]
            joined = regions[name].interacting(neighbours)
            if joined.count() > cluster[name].count():
                grown += 1
                cluster[name] = joined
        if not grown:
            return cluster


def instances(top, window, keep):
    """Cell name, transformation and bounding box of the instances in a window whose cell
    name passes a test."""
    found = []
    for inst in top.each_overlapping_inst(window):
        name = inst.cell.name
        if keep(name):
            found.append((name, inst.trans, inst.bbox()))
    return found


def um(value, dbu):
    return value * dbu


def point_text(box, dbu):
    return f"({um(box.left, dbu):.2f}, {um(box.bottom, dbu):.2f})"


def read_def_layout(args):
    """The DEF as a layout of LEF abstracts, with each wire's net name as a property."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.produce_blockages = False
    # KLayout takes relative LEF paths from the DEF's folder
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] \
        + [os.path.join(SRAM_LEFS, f"{sram}.lef") for sram in SRAMS] + [args.phy_lef]
    config.lef_files = [os.path.abspath(path) for path in lefs]
    # The reader warns of each blockage layer, which the map leaves out on purpose
    verbosity = ktl.Logger.verbosity
    ktl.Logger.set_verbosity(-1)
    layout.read(args.def_file, options)
    ktl.Logger.set_verbosity(verbosity)
    return layout


def net_names(layout, layers, stray, window):
    """Nets of the DEF's wires that lie on the stray shapes, layer by layer."""
    names = set()
    top = layout.top_cell()
    for name, region in stray.items():
        if region.is_empty():
            continue
        for layer, datatype in layers[name]:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec_touching(index, window)
            while not shapes.at_end():
                net = shapes.shape().property("net")
                if net is not None and not shapes.shape().is_text() and not region.interacting(
                        kdb.Region(shapes.shape().polygon.transformed(shapes.trans()))).is_empty():
                    names.add(str(net))
                shapes.next()
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=f"{RESULTS}/6_final.gds")
    parser.add_argument("--def", dest="def_file", help="names, rows and nets (default: the GDS's .def)")
    parser.add_argument("--phy-lef", default="views/serdes_phy.lef")
    parser.add_argument("--pad-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_io.lef"))
    parser.add_argument("--map", default=os.path.join(PLATFORM, "sg13g2.map"))
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = os.path.splitext(args.gds)[0] + ".def"

    for path in (args.def_file, args.phy_lef, args.pad_lef, args.map):
        if not os.path.exists(path):
            give_up(f"missing input {path}")

    layers, fill_layers = read_layer_map(args.map)
    phy_size, phy_pins = read_lef_macro(args.phy_lef, PHY_MASTER)
    pad_size, pad_pins = read_lef_macro(args.pad_lef, PAD_MASTER)
    core_nets = {f"phy_{pin.replace('[', '_core[') if '[' in pin else pin + '_core'}": pin
                 for pin in ANALOG_PINS}
    pad_nets = {f"phy_{pin}": pin for pin in ANALOG_PINS}
    units, core, components, nets = read_def(args.def_file, set(core_nets) | set(pad_nets))

    from_gds = os.path.exists(args.gds)
    if from_gds:
        layout = kdb.Layout()
        layout.read(args.gds)
    else:
        # Without a GDS the same checks run on the DEF
        layout = read_def_layout(args)
    def_layout = None if from_gds else layout
    source = args.gds if from_gds else f"{args.def_file} (no GDS)"
    top = layout.top_cell()
    dbu = layout.dbu
    per_um = round(1.0 / dbu)
    if round(units * dbu) != 1:
        give_up(f"DEF units {units} do not match the layout's {per_um} per micron")
    print(f"PHY isolation check of {source}, names from {args.def_file}")
    report = Report()

    # PHY placement, checked against the layout's own instance
    if PHY not in components:
        give_up(f"no {PHY} in {args.def_file}")
    phy_trans = placement(components[PHY], phy_size, per_um)
    phy_box = phy_trans * kdb.Box(0, 0, round(phy_size[0] * per_um), round(phy_size[1] * per_um))
    in_layout = [inst for inst in top.each_inst() if inst.cell.name == PHY_MASTER]
    report.line("phy instance", len(in_layout) == 1 and in_layout[0].trans == phy_trans,
                f"{len(in_layout)} {PHY_MASTER} in the layout, {PHY} at {point_text(phy_box, dbu)} "
                f"{components[PHY][3]} in the DEF")

    # Keep-out
    # The whole 50 um box is judged, inside the core or not, core ring and pads included.
    margin = round(KEEP_OUT_UM * per_um)
    keep_out = phy_box.enlarged(margin, margin)
    ring = kdb.Region(keep_out) - kdb.Region(phy_box)
    print(f"      keep-out {KEEP_OUT_UM:.0f} um: {point_text(keep_out, dbu)} to "
          f"({um(keep_out.right, dbu):.2f}, {um(keep_out.top, dbu):.2f})")

    cells = [(name, box) for name, _, box in instances(top, keep_out, lambda name: name != PHY_MASTER
                                                       and not name.lower().startswith("via"))
             if not (kdb.Region(box) & ring).is_empty()]
    report.line("cells", not cells, f"{len(cells)} instances in the keep-out"
                + "".join(f", {name} at {point_text(box, dbu)}" for name, box in cells[:3]))

    regions = {name: shapes(layout, top, layers[name], keep_out) for name in STACK}
    signal_pins = [pin for pin in phy_pins if pin not in SUPPLY_PINS]
    seeds = pin_region(phy_pins, signal_pins, phy_trans, per_um)
    on_phy_nets = connected(regions, SIGNAL_STACK, {name: seeds for name in SIGNAL_STACK})
    stray = {name: (regions[name] - on_phy_nets[name]) & ring for name in SIGNAL_STACK}
    kept = sum(((on_phy_nets[name] & ring).count() for name in SIGNAL_STACK))
    text = ", ".join(f"{name} {region.count()}" for name, region in stray.items() if not region.is_empty())
    report.line("signal layers", not text,
                f"{kept} shapes of wires to the PHY's pins; others: {text or 'none'}")
    if text:
        def_layout = def_layout or read_def_layout(args)
        names = net_names(def_layout, layers, stray, keep_out)
        print(f"      {len(names)} nets in the DEF: {', '.join(names[:8])}{' ...' if len(names) > 8 else ''}")

    # Supply layers carry only the grid, so each strap is judged alone: one that runs
    # onto the PHY's VDD or VSS pins may cross the keep-out.
    supply_pins = pin_region(phy_pins, SUPPLY_PINS, phy_trans, per_um)
    stray = {name: (regions[name] - regions[name].interacting(supply_pins)) & ring for name in SUPPLY_STACK}
    text = ", ".join(f"{name} {region.count()}" for name, region in stray.items() if not region.is_empty())
    report.line("supply layers", not text, f"shapes not joining the PHY's VDD or VSS: {text or 'none'}")
    if text:
        def_layout = def_layout or read_def_layout(args)
        names = net_names(def_layout, layers, stray, keep_out)
        print(f"      nets in the DEF: {', '.join(names) or 'none named'}")

    fill = sum((shapes(layout, top, fill_layers[name], keep_out) & ring).count() for name in STACK)
    report.line("fill", None, f"{fill} fill shapes in the keep-out")

    # Analog nets
    # Each is traced on every metal and cut layer from the PHY pin, with the pad ring
    # cut out, so that the trace ends at the pad edge and the pad's inside is not judged.
    pads = {}
    for pin in ANALOG_PINS:
        pad = "u_pad_phy_" + pin.replace("[", "_").replace("]", "")
        if pad not in components:
            give_up(f"no {pad} in {args.def_file}")
        pads[pin] = (pad, placement(components[pad], pad_size, per_um))
    area = kdb.Box(phy_box)
    for pad, trans in pads.values():
        area += trans * kdb.Box(0, 0, round(pad_size[0] * per_um), round(pad_size[1] * per_um))
    area = area.enlarged(round(20 * per_um), round(20 * per_um))
    frame = kdb.Region(area) - kdb.Region(area.enlarged(-per_um, -per_um))
    pad_ring = instances(top, area, lambda name: bool(PAD_RING.match(name)))
    other_cells = instances(top, area, lambda name: name != PHY_MASTER and not PAD_RING.match(name)
                            and not name.lower().startswith("via"))
    # The pad-ring cells' own layouts are left out, so that a trace ends where it meets
    # them, while the routes that run inside a pad's outline to its pin stay in.
    analog = {name: shapes(layout, top, layers[name], area, skip=PAD_RING_CELLS) for name in STACK}

    for pin in ANALOG_PINS:
        pad, pad_trans = pads[pin]
        problems = []
        if not any(name == PAD_MASTER and trans == pad_trans for name, trans, _ in pad_ring):
            problems.append(f"{pad} not in the layout where the DEF has it")
        core_net = next(net for net, net_pin in core_nets.items() if net_pin == pin)
        connections = sorted(nets.get(core_net, []))
        if connections != sorted([(PHY, pin), (pad, "padres")]):
            problems.append(f"net {core_net} joins {connections}")
        pad_net = f"phy_{pin}"
        outside = [item for item in nets.get(pad_net, []) if item not in
                   [("PIN", pad_net), (pad, "pad"), (f"IO_BOND_{pad}", "pad")]]
        if (pad, "pad") not in nets.get(pad_net, []) or outside:
            problems.append(f"net {pad_net} joins {sorted(nets.get(pad_net, []))}")

        own = pin_region(phy_pins, [pin], phy_trans, per_um)
        seeds = {name: own for name in STACK}
        trace = connected(analog, STACK, seeds)
        wire = kdb.Region()
        for name in STACK:
            wire += trace[name]
        used = [name for name in STACK if not trace[name].is_empty()]
        if wire.is_empty():
            problems.append("no wire on the PHY pin")
        padres = pin_region(pad_pins, ["padres"], pad_trans, per_um).sized(per_um // 2)
        if not wire.is_empty() and wire.interacting(padres).is_empty():
            problems.append(f"does not reach {pad}/padres")
        # Each layer of the trace against the same layer of the pad pin
        if any(not trace[name].interacting(pin_region(pad_pins, ["pad"], pad_trans, per_um, [name])).is_empty()
               for name in STACK):
            problems.append(f"touches {pad}/pad")
        others = pin_region(phy_pins, [name for name in phy_pins if name != pin], phy_trans, per_um)
        if not wire.interacting(others).is_empty():
            problems.append("touches another PHY pin")
        # Another pad-ring cell is touched where the trace meets its own metal
        touched = []
        for name, trans, box in pad_ring:
            if (name == PAD_MASTER and trans == pad_trans) or wire.interacting(kdb.Region(box)).is_empty():
                continue
            if any(not trace[layer].interacting(shapes(layout, top, layers[layer], box, only=name)).is_empty()
                   for layer in STACK):
                touched.append(name)
        if touched:
            problems.append(f"touches {len(touched)} other pad-ring cells ({touched[0]})")
        cells = [name for name, _, box in other_cells if not wire.interacting(kdb.Region(box)).is_empty()]
        if cells:
            problems.append(f"touches {len(cells)} cells ({cells[0]})")
        if not wire.interacting(frame).is_empty():
            problems.append("leaves the PHY's corner of the die")
        text = f"{PHY}/{pin} to {pad}/padres"
        if used:
            extent = wire.bbox()
            text += (f" on {', '.join(used)}, {um(extent.width(), dbu):.1f} x "
                     f"{um(extent.height(), dbu):.1f} um")
        report.line(f"net {pin}", not problems, text + ("; " + "; ".join(problems) if problems else ""))

    if not from_gds:
        report.line("gds", False, f"no GDS at {args.gds}; the checks above ran on the DEF")
    if report.failures:
        print(f"PHY_ISOLATION FAIL ({report.failures} failed)")
        sys.exit(1)
    print("PHY_ISOLATION PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        # an unreadable input fails the check like a missing one
        give_up(f"{type(error).__name__}: {error}")
