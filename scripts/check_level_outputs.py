#!/usr/bin/env python3
"""Level outputs in a flat netlist: each pin must come from exactly one flop
through its output pad and single-input buffers or inverters."""

import argparse
import os
import re
import sys

PINS = ["alarm", "spi_irq_n", "tick_10ms"]
MAX_STEPS = 64


def default_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_liberty(paths):
    """Cell name -> {"pins": {pin: (direction, function)}, "ff": bool, "latch": bool}"""
    cells = {}
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        stack = []
        cell = None
        for match in token.finditer(text):
            group, name, key, value = match.groups()
            if group:
                if group == "cell":
                    cell = {"pins": {}, "ff": False, "latch": False}
                    cells[name] = cell
                elif group in ("ff", "latch") and stack and stack[-1][0] == "cell":
                    cell[group] = True
                elif group in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                    cell["pins"].setdefault(name, ["", ""])
                stack.append((group, name))
            elif key:
                if stack and stack[-1][0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    if key == "direction":
                        cell["pins"][stack[-1][1]][0] = value
                    elif key == "function":
                        cell["pins"][stack[-1][1]][1] = value
            elif stack:
                stack.pop()
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    """Returns ports, instances {name: (cell, {pin: net})} and assigns {lhs: rhs}."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    body = None
    for name, content in modules:
        if top is None or name == top:
            body = content
            break
    if body is None:
        raise ValueError(f"no module {top} in {path}")

    ports = {}
    instances = {}
    assigns = {}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            names = re.sub(r"\[[^\]]*\]", " ", statement.split(None, 1)[1])
            for name in names.replace(",", " ").split():
                if name not in ("wire", "reg"):
                    ports[net_name(name)] = word
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise ValueError(f"cannot read statement: {statement[:80]}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
                if net and not net.startswith("{"):
                    connections[pin] = net_name(net)
            instances[net_name(match.group(2))] = (match.group(1), connections)
    return ports, instances, assigns


def single_input(cell_view, pin):
    """The input pin of a buffer or inverter whose output is pin, else None."""
    inputs = [name for name, (direction, _) in cell_view["pins"].items() if direction == "input"]
    if len(inputs) != 1:
        return None
    function = cell_view["pins"][pin][1].replace(" ", "").replace("(", "").replace(")", "")
    if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return inputs[0]
    return None


def walk(pin_name, ports, instances, assigns, cells, drivers, unknown):
    """Chain from the port back to its flop, or raises ValueError."""
    if ports.get(pin_name) != "output":
        raise ValueError("not an output port of the netlist")
    chain = []
    inverted = False
    net = pin_name
    for step in range(MAX_STEPS):
        if net in unknown:
            raise ValueError(f"net {net} reaches {unknown[net]}, a cell or pin missing from the Liberty files")
        if net in assigns:
            chain.append(f"assign {net}")
            net = assigns[net]
            continue
        if net in ports and ports[net] != "output":
            raise ValueError(f"net {net} is an input port")
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ValueError(f"net {net} has {len(found)} drivers")
        instance, pin = found[0]
        cell, connections = instances[instance]
        view = cells[cell]

        # Output pad first, then buffers and inverters back to one flop
        if step == 0:
            if not cell.startswith("sg13g2_IOPadOut") or pin != "pad":
                raise ValueError(f"port driven by {instance} ({cell}, pin {pin}), not an output pad")
            source = "c2p"
        elif view["ff"]:
            chain.append(f"{instance} ({cell}, {pin})")
            return chain, inverted
        elif view["latch"]:
            raise ValueError(f"net {net} is driven by the latch {instance} ({cell})")
        else:
            source = single_input(view, pin)
            if source is None:
                raise ValueError(f"net {net} is driven by the gate {instance} ({cell}), not a buffer or inverter")
            if view["pins"][pin][1].replace(" ", "") != source:
                inverted = not inverted
        chain.append(f"{instance} ({cell})")
        net = connections.get(source)
        if net is None:
            raise ValueError(f"{instance} ({cell}) has nothing on {source}")
    raise ValueError(f"no flop within {MAX_STEPS} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="amaryllis_chip")
    parser.add_argument("--pins", nargs="+", default=PINS)
    parser.add_argument("--liberty", nargs="+", default=default_liberty())
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        ports, instances, assigns = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    # Drivers of every net, and nets with a cell of unknown pins
    drivers = {}
    unknown = {}
    for instance, (cell, connections) in instances.items():
        view = cells.get(cell)
        for pin, net in connections.items():
            if view is None or pin not in view["pins"]:
                unknown.setdefault(net, f"{instance} ({cell}, pin {pin})")
            elif view["pins"][pin][0] in ("output", "inout"):
                drivers.setdefault(net, []).append((instance, pin))

    failed = 0
    for pin_name in args.pins:
        try:
            chain, inverted = walk(pin_name, ports, instances, assigns, cells, drivers, unknown)
        except ValueError as error:
            failed += 1
            print(f"FAIL {pin_name}: {error}")
            continue
        polarity = ", inverted" if inverted else ""
        print(f"ok   {pin_name}: flop {chain[-1]}{polarity}")
        print("       " + " <- ".join([pin_name] + chain))

    print(f"{len(args.pins) - failed} of {len(args.pins)} level outputs come from one flop")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
