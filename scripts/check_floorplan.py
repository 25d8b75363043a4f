"""Floorplan and scan check of the placed chip against the flow's settings."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database module exists only inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

# Pad order from the specification: north and south from west to east, east and west
# from north to south
PADS = {
    "north": [f"u_pad_dl_iq_data_{bit}" for bit in range(8)]
    + ["u_pad_dl_iq_frame", "u_pad_dl_iq_clk", "u_pad_iovss_0", "u_pad_dl_iq_valid"]
    + [f"u_pad_dl_iq_data_{bit}" for bit in range(8, 16)],
    "south": [f"u_pad_ul_iq_data_{bit}" for bit in range(8)]
    + ["u_pad_ul_iq_frame", "u_pad_ul_iq_clk", "u_pad_iovdd_0", "u_pad_ul_iq_valid"]
    + [f"u_pad_ul_iq_data_{bit}" for bit in range(8, 16)],
    "west": ["u_pad_spi_sclk", "u_pad_spi_cs_n", "u_pad_spi_mosi", "u_pad_spi_miso",
             "u_pad_spi_irq_n", "u_pad_vdd_0", "u_pad_vss_0", "u_pad_iovdd_1", "u_pad_iovss_1",
             "u_pad_rmii_ref_clk", "u_pad_rmii_crs_dv", "u_pad_rmii_rxd_0", "u_pad_rmii_rxd_1",
             "u_pad_rmii_tx_en", "u_pad_rmii_txd_0", "u_pad_rmii_txd_1", "u_pad_vdd_1",
             "u_pad_vss_1", "u_pad_iovdd_2", "u_pad_iovss_2"],
    "east": ["u_pad_rst_n", "u_pad_test_mode", "u_pad_scan_en", "u_pad_tick_10ms",
             "u_pad_alarm", "u_pad_vdd_2", "u_pad_vss_2", "u_pad_iovdd_3", "u_pad_iovss_3",
             "u_pad_vdd_3", "u_pad_vss_3", "u_pad_phy_avss_0", "u_pad_phy_rxp", "u_pad_phy_rxn",
             "u_pad_phy_avdd_0", "u_pad_phy_avdd_1", "u_pad_phy_txp", "u_pad_phy_txn",
             "u_pad_phy_avss_1", "u_pad_clk_core"],
}
UTILISATION_TARGET = 53.0
KEEP_OUT_UM = 50.0
SRAM_FREE_BAND_UM = 250.0
MACRO_ORIENTATIONS = {"R0", "MX"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    pattern = re.compile(r"^(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^include\s.*?([\w.]+\.mk)\s*$", line)
            if included:
                read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
                continue
            match = pattern.match(line)
            if match and not line.lstrip().startswith("#"):
                name, operator, value = match.groups()
                if operator == "?=" and name in settings:
                    continue
                settings[name] = value
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, check, passed, text):
        status = "pass" if passed else "FAIL"
        if passed is None:
            status = "note"
        elif not passed:
            self.failures += 1
        print(f"{status:5} {check:22} {text}")


def um(value, dbu):
    return value / dbu


def check_utilisation(block, report, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if master.isBlock():
            macros += area
        elif master.isCore() and not master.isFiller():
            cells += area
    percent = 100.0 * (cells + macros) / core_area
    text = (f"{percent:.1f}% of {core_area / 1e6:.3f} mm2 "
            f"(cells {cells / 1e6:.3f}, macros {macros / 1e6:.3f} mm2)")
    limit = settings.get("UTILISATION_LIMIT", "")
    if limit:
        report.line("utilisation", percent <= float(limit), f"{text}, limit {limit}%")
    else:
        report.line("utilisation", None, f"{text}; outline not fixed, target {UTILISATION_TARGET}%")


def check_keep_out(block, report):
    dbu = block.getDbUnitsPerMicron()
    phy = block.findInst("u_phy")
    if phy is None:
        report.line("phy keep-out", False, "no instance u_phy")
        return
    box = phy.getBBox()
    margin = int(KEEP_OUT_UM * dbu)
    x0, y0 = box.xMin() - margin, box.yMin() - margin
    x1, y1 = box.xMax() + margin, box.yMax() + margin
    inside = []
    for inst in block.getInsts():
        if not inst.getMaster().isCore() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if cell.xMax() > x0 and cell.xMin() < x1 and cell.yMax() > y0 and cell.yMin() < y1:
            inside.append(inst.getName())
    rows = [row.getName() for row in block.getRows()
            if row.getBBox().xMax() > x0 and row.getBBox().xMin() < x1
            and row.getBBox().yMax() > y0 and row.getBBox().yMin() < y1]
    passed = not inside and not rows
    text = f"{len(inside)} cells and {len(rows)} rows within {KEEP_OUT_UM:.0f} um of u_phy"
    if inside:
        text += " (" + ", ".join(inside[:3]) + ")"
    report.line("phy keep-out", passed, text)


def pad_side(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    return min(distances, key=distances.get)


def check_pads(block, report):
    die = block.getDieArea()
    found = {side: [] for side in PADS}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            box = inst.getBBox()
            centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            found[pad_side(box, die)].append((centre, inst.getName()))
    for side, expected in PADS.items():
        if side in ("north", "south"):
            placed = [name for _, name in sorted(found[side], key=lambda item: item[0][0])]
        else:
            placed = [name for _, name in sorted(found[side], key=lambda item: -item[0][1])]
        passed = placed == expected
        text = f"{len(placed)} pads"
        if not passed:
            wrong = [f"{index}:{name}" for index, name in enumerate(placed)
                     if index >= len(expected) or expected[index] != name]
            text += ", out of order or missing: " + ", ".join(wrong[:4])
        report.line(f"pads {side}", passed, text)


def check_macros(block, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    band = int(SRAM_FREE_BAND_UM * dbu)
    turned = []
    in_band = []
    illegal = []
    boxes = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        count += 1
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            turned.append(f"{inst.getName()} {inst.getOrient()}")
        box = inst.getBBox()
        if not inst.isFixed() or box.xMin() < core.xMin() or box.yMin() < core.yMin() \
                or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            illegal.append(f"{inst.getName()} not fixed inside the core")
        for name, other in boxes:
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() \
                    and box.yMin() < other.yMax() and other.yMin() < box.yMax():
                illegal.append(f"{inst.getName()} overlaps {name}")
        boxes.append((inst.getName(), box)) 
        if inst.getMaster().getName().startswith("RM_IHPSG13"):
            if box.yMax() > core.yMax() - band or box.yMin() < core.yMin() + band:
                in_band.append(inst.getName())
    report.line("macro orientation", not turned,
                f"{count} macros, all R0 or MX" if not turned else "turned: " + ", ".join(turned))
    report.line("macro placement", not illegal,
                "fixed inside the core, no overlaps" if not illegal else "; ".join(illegal[:4]))
    report.line("sram-free bands", not in_band,
                f"no SRAM within {SRAM_FREE_BAND_UM:.0f} um of the north and south core edges"
                if not in_band else "in a band: " + ", ".join(in_band))


def check_supplies(block, report):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.line("supply pins", not open_pins,
                f"{len(open_pins)} unconnected" + (": " + ", ".join(open_pins[:4]) if open_pins else ""))


def scan_fanout(net):
    """Scan flops and scan output muxes that a net reaches, through repair buffers."""
    flops, muxes = [], []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                flops.append(inst)
            elif pin == "A1" and inst.getName().startswith("scan_out_mux"):
                muxes.append(inst)
            elif pin == "A" and BUFFER.match(inst.getMaster().getName()):
                nets.append(inst.findITerm("X").getNet())
    return flops, muxes


def check_scan(block, report, settings):
    chains = int(settings.get("SCAN_CHAINS", "16"))
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        report.line("scan chains", None, f"{len(flops)} scan flops, not stitched yet")
        return
    seen = set()
    lengths = []
    problems = []
    for chain in range(chains):
        pad_in = block.findInst(f"u_pad_ul_iq_data_{chain}")
        pad_out = block.findInst(f"u_pad_dl_iq_data_{chain}")
        net = pad_in.findITerm("p2c").getNet()
        length = 0
        last = None
        ends_at_pad = False
        while net is not None:
            scan_loads, mux_loads = scan_fanout(net)
            if len(scan_loads) > 1:
                problems.append(f"chain {chain} forks at {net.getName()}")
                break
            if not scan_loads:
                if mux_loads:
                    pad_net = pad_out.findITerm("c2p").getNet()
                    ends_at_pad = mux_loads[0].findITerm("X").getNet() == pad_net
                break
            last = scan_loads[0]
            if last.getName() in seen:
                problems.append(f"chain {chain} loops at {last.getName()}")
                break
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        lengths.append(length)
        if not ends_at_pad:
            problems.append(f"chain {chain} does not reach u_pad_dl_iq_data_{chain}")
        if last is not None and "stage1_q" in last.getName():
            problems.append(f"chain {chain} ends on a synchroniser's first stage")
    missing = len(flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops outside the chains")
    text = (f"{chains} chains, {min(lengths)} to {max(lengths)} flops, {len(seen)} of "
            f"{len(flops)} scan flops")
    if problems:
        text += "; " + "; ".join(problems[:4])
    report.line("scan chains", not problems, text)


def check_layers(block, report, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    allowed = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    passed = top in LAYER_ORDER and LAYER_ORDER.index(top) <= allowed
    report.line("routing layers", passed,
                f"signals up to {top or 'unset'}, the specification allows {TOP_SIGNAL_LAYER}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER[allowed + 1:]:
                high.add(net.getName())
                break
    if any(net.getWire() is not None for net in block.getNets()):
        report.line("routed layers", not high,
                    f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/amaryllis/base/3_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    print(f"Floorplan check of {args.odb} with {args.config}")

    report = Report()
    check_utilisation(block, report, settings)
    check_keep_out(block, report)
    check_pads(block, report)
    check_macros(block, report)
    check_supplies(block, report)
    check_scan(block, report, settings)
    check_layers(block, report, settings)
    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} failed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
