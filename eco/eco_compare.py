"""Cells and wiring that an ECO changed, from the DEF of its start and its result."""

import argparse
import collections
import re


def read_def(path):
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                name, master = text.split()[1:3]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                cells[name] = (master, place.groups() if place else None)
            else:
                name = text.split()[1]
                routing = text.split("+ ROUTED", 1)
                nets[name] = routing[1] if len(routing) > 1 else ""
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--fill", default="sg13g2_fill_")
    parser.add_argument("--added", help="file for the names of the added cells other than fill")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    result_cells, result_nets = read_def(args.result)

    added = collections.Counter()
    added_fill = 0
    removed_fill = []
    removed = []
    resized = []
    moved = []
    for name, (master, place) in result_cells.items():
        if name not in start_cells:
            if master.startswith(args.fill):
                added_fill += 1
            else:
                added[master] += 1
    for name, (master, place) in start_cells.items():
        if name not in result_cells:
            (removed_fill if master.startswith(args.fill) else removed).append(name)
            continue
        result_master, result_place = result_cells[name]
        if result_master != master:
            resized.append(name)
        if result_place != place:
            moved.append(name)

    changed = [name for name, routing in result_nets.items()
               if name in start_nets and start_nets[name] != routing]
    # The router's rewrite drops the TAPER mark on some clock pin segments
    rerouted = [name for name in changed
                if start_nets[name].replace(" TAPER", "") != result_nets[name].replace(" TAPER", "")]
    taper_only = len(changed) - len(rerouted)
    new_nets = [name for name in result_nets if name not in start_nets]

    if args.added:
        with open(args.added, "w") as handle:
            for name, (master, place) in sorted(result_cells.items()):
                if name not in start_cells and not master.startswith(args.fill):
                    handle.write(f"{name}\n")

    print(f"cells added: {sum(added.values())} (fill {added_fill})")
    for master, count in sorted(added.items()):
        print(f"  {master} {count}")
    print(f"fill cells removed: {len(removed_fill)}")
    print(f"other cells removed: {len(removed)} {' '.join(removed[:10])}")
    print(f"cells resized: {len(resized)} {' '.join(resized[:10])}")
    print(f"cells moved: {len(moved)} {' '.join(moved[:10])}")
    print(f"nets added: {len(new_nets)}")
    print(f"old nets whose wiring changed: {len(rerouted)}")
    print(f"old nets that differ only in TAPER marks: {taper_only}")
    for name in sorted(rerouted):
        print(f"  {name}")


if __name__ == "__main__":
    main()
