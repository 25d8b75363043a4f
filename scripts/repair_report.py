#!/usr/bin/env python3
"""Repair cells, hold paths through the delay cells and clock arrivals of one database."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
TREES = ("core", "rx", "ul", "rmii", "spi")
CLASSES = ("crossing core->domain", "crossing domain->core", "crossing domain->domain", "chain hop",
           "scan_en", "port/PHY input", "same tree", "unknown", "none")
GROUPS = {"delay": "hold delay cells", "buffer": "repair buffers", "clock": "clock-tree cells",
          "eco": "ECO change", "scan": "scan stitching", "tie": "tie cells", "antenna": "antenna diodes",
          "other": "other added"}
RECORDS = ("session", "worst", "added", "resized", "standard", "removed", "registers", "delay", "delaycheck",
           "arrival", "falling", "tree", "treecheck", "sram", "phy", "end")
INSERTION_LIMIT = 3.5
SPREAD_LIMIT = 0.6
TOP_PATHS = 5


def run_session(args, out_dir, mode, corner):
    out = out_dir / f"{mode}_{corner}.txt"
    log = out_dir / f"{mode}_{corner}.log"
    env = dict(os.environ, MODE=mode, CORNER=corner, ODB_FILE=str(args.odb), REF_NETLIST=str(args.reference),
               OUT=str(out), SPEF_FILE=str(args.spef) if args.spef else "")
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                     str(ROOT / "scripts/repair_report.tcl")], env=env, cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return mode, corner, code, time.monotonic() - start, out, log


def parse(path):
    records = defaultdict(list)
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "end":
        raise SystemExit(f"error: {path} is incomplete")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in RECORDS:
            raise SystemExit(f"error: {path}:{number}: unknown record {fields[0]!r}")
        records[fields[0]].append(fields[1:])
    return records


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def cell_section(records):
    lines = []
    standard = {kind: (int(count), float(area)) for kind, count, area in records["standard"]}
    logic, antenna, tap = standard["logic"], standard["antenna"], standard["tap"]
    lines.append("Placed standard cells (no pads, corners, pad fillers, bond pads, macros or fill)")
    lines += table([["with antenna and tap cells", f"{logic[0] + antenna[0] + tap[0]:,}",
                     f"{logic[1] + antenna[1] + tap[1]:,.0f}"],
                    ["without antenna and tap cells", f"{logic[0]:,}", f"{logic[1]:,.0f}"],
                    ["antenna cells", f"{antenna[0]:,}", f"{antenna[1]:,.0f}"],
                    ["tap cells", f"{tap[0]:,}", f"{tap[1]:,.0f}"]], ["cells", "count", "area um2"])

    added = defaultdict(lambda: [0, 0.0])
    by_prefix = defaultdict(lambda: [0, 0.0])
    for group, prefix, master, count, area in records["added"]:
        for key in ((group, master), (group, prefix)):
            target = added if key[1] == master else by_prefix
            target[key][0] += int(count)
            target[key][1] += float(area)
    resized = defaultdict(lambda: [0, 0.0, 0.0])
    for before, after, count, area, delta in records["resized"]:
        resized[after][0] += int(count)
        resized[after][1] += float(area)
        resized[after][2] += float(delta)

    rows = []
    total = [0, 0.0]
    for group in ("delay", "buffer"):
        for (kind, master), (count, area) in sorted(added.items()):
            if kind == group:
                rows.append([master, GROUPS[group], count, f"{area:,.0f}"])
                total = [total[0] + count, total[1] + area]
    for master, (count, area, delta) in sorted(resized.items()):
        rows.append([master, f"resized (+{delta:,.0f} um2)", count, f"{area:,.0f}"])
        total = [total[0] + count, total[1] + area]
    rows.append(["total", "", total[0], f"{total[1]:,.0f}"])
    lines += ["", "Repair cells by master (resized cells at their present area)"]
    lines += table(rows, ["master", "kind", "count", "area um2"])

    rows = []
    for group in GROUPS:
        group_total = [0, 0.0]
        for (kind, prefix), (count, area) in sorted(by_prefix.items()):
            if kind == group:
                rows.append([GROUPS[group], prefix, count, f"{area:,.0f}"])
                group_total = [group_total[0] + count, group_total[1] + area]
        if group_total[0]:
            rows.append([GROUPS[group], "all", group_total[0], f"{group_total[1]:,.0f}"])
    lines += ["", "Cells added after synthesis, by name prefix"]
    lines += table(rows, ["group", "prefix", "count", "area um2"])

    rows = [[before, after, count, f"{float(delta):+,.1f}"] for before, after, count, area, delta in records["resized"]]
    rows += [["removed", master, count, f"{-float(area):+,.0f}"] for master, count, area in records["removed"]]
    lines += ["", "Cells of the synthesis netlist resized or removed (scan flops left out)"]
    lines += table(rows, ["from", "to", "count", "area change um2"])
    return lines


def delay_cells(sessions):
    cells = {}
    for (mode, corner), records in sessions.items():
        for fields in records["delay"]:
            name, master, area, prefix, slack = fields[:5]
            cell = cells.setdefault(name, {"master": master, "area": float(area), "prefix": prefix, "paths": {}})
            if slack != "none":
                start, end, start_clock, end_clock, start_tree, end_tree, kind = fields[5:12]
                cell["paths"][(mode, corner)] = {
                    "slack": float(slack), "start": start, "end": end, "start_clock": start_clock,
                    "end_clock": end_clock, "start_tree": start_tree, "end_tree": end_tree, "class": kind}
    for cell in cells.values():
        paths = cell["paths"]
        cell["worst"] = min(paths.items(), key=lambda item: item[1]["slack"]) if paths else None
        cell["class"] = cell["worst"][1]["class"] if paths else "none"
        cell["mode_class"] = {}
        for mode in MODES:
            mode_paths = [path for (path_mode, _), path in paths.items() if path_mode == mode]
            cell["mode_class"][mode] = min(mode_paths, key=lambda path: path["slack"])["class"] if mode_paths else "none"
    return cells


def delay_section(cells, sessions):
    lines = ["Hold delay cells by the class of their worst hold path over the six sessions"]
    totals = defaultdict(lambda: [0, 0.0])
    by_mode = defaultdict(lambda: defaultdict(int))
    for cell in cells.values():
        totals[cell["class"]][0] += 1
        totals[cell["class"]][1] += cell["area"]
        for mode in MODES:
            by_mode[cell["mode_class"][mode]][mode] += 1
    rows = []
    for kind in CLASSES:
        if totals[kind][0] or any(by_mode[kind].values()):
            rows.append([kind, totals[kind][0], f"{totals[kind][1]:,.0f}"] + [by_mode[kind][mode] for mode in MODES])
    scan_input = [cell for cell in cells.values() if cell["class"] == "same tree" and cell["worst"][1]["end"].endswith("/SCD")]
    rows.append(["  of which at a scan input", len(scan_input), f"{sum(cell['area'] for cell in scan_input):,.0f}",
                 "", "", ""])
    rows.append(["total", len(cells), f"{sum(cell['area'] for cell in cells.values()):,.0f}", "", "", ""])
    lines += table(rows, ["class", "cells", "area um2"] + [f"in {mode}" for mode in MODES])
    lines.append("(cells and area by the overall worst path, then cells by the worst path within each mode)")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            slacks = [cell["paths"][(mode, corner)]["slack"] for cell in cells.values() if (mode, corner) in cell["paths"]]
            rows.append([f"{mode} {corner}", len(slacks), f"{min(slacks):.3f}" if slacks else "-",
                         sum(slack < 0.1 for slack in slacks), sum(slack < 0.3 for slack in slacks)])
    pairs = defaultdict(int)
    for cell in cells.values():
        if cell["class"].startswith("crossing") or cell["class"] == "chain hop":
            path = cell["worst"][1]
            pairs[(cell["class"], path["start_tree"], path["end_tree"])] += 1
    lines.append("Tree pairs: " + ", ".join(f"{kind.split()[-1] if kind != 'chain hop' else 'hop'} "
                                            f"{start}->{end} {count}"
                                            for (kind, start, end), count in sorted(pairs.items(), key=lambda item: -item[1])))
    lines += ["", "Hold paths through the delay cells per session"]
    lines += table(rows, ["session", "timed", "worst ns", "below 0.1", "below 0.3"])

    lines += ["", f"Worst paths per class (at most {TOP_PATHS} distinct start and end points each)"]
    for kind in CLASSES[:-1]:
        paths = {}
        for name, cell in cells.items():
            if cell["class"] != kind:
                continue
            (mode, corner), path = cell["worst"]
            key = (path["start"], path["end"])
            entry = paths.setdefault(key, [path["slack"], mode, corner, path, 0])
            entry[4] += 1
        if not paths:
            continue
        lines.append(f"  {kind}: {len(paths)} distinct paths")
        for slack, mode, corner, path, count in sorted(paths.values(), key=lambda entry: entry[0])[:TOP_PATHS]:
            lines.append(f"    {slack:+.3f} {mode} {corner}, {count} cells: {path['start']} ({path['start_tree']}, "
                         f"{path['start_clock']}) -> {path['end']} ({path['end_tree']}, {path['end_clock']})")
    return lines


def clock_section(sessions):
    lines = ["Clock arrival at the register clock pins (late, rise, propagated, ns)"]
    for mode in MODES:
        for corner in CORNERS:
            records = sessions[(mode, corner)]
            trees = {fields[0]: fields[1:] for fields in records["tree"]}
            core = [float(value) for value in trees["core"][2:5]]
            rows = []
            for tree in TREES:
                clock, count, low, high, mean = trees[tree]
                values = [float(low), float(high), float(mean)]
                offsets = ["-", "-", "-"] if mode == "func" else [f"{value - base:+.3f}" for value, base in zip(values, core)]
                rows.append([tree, clock, count, *(f"{value:.3f}" for value in values), *offsets])
            lines += ["", f"{mode}, {corner} corner" + (" (each tree from its own clock source)" if mode == "func" else "")]
            lines += table(rows, ["tree", "clock", "regs", "earliest", "latest", "mean",
                                  "d earliest", "d latest", "d mean"])
            if mode != "func":
                low = min(float(trees[tree][2]) for tree in TREES)
                high = max(float(trees[tree][3]) for tree in TREES)
                text = f"  all registers from the clk_core pad: insertion {high:.3f}, spread {high - low:.3f}"
                if corner == "slow":
                    text += (f" (limits {INSERTION_LIMIT} and {SPREAD_LIMIT}: "
                             f"{'met' if high <= INSERTION_LIMIT else 'over'}, "
                             f"{'met' if high - low <= SPREAD_LIMIT else 'over'})")
                lines.append(text)
            pins = [f"{pin.split('.')[-2] if '.' in pin else pin.split('/')[0]}/{pin.split('/')[-1]} {tree} {arrival}"
                    for pin, tree, arrival in records["sram"] + records["phy"]]
            lines.append("  SRAM and PHY clock pins: " + ", ".join(pins))
            for pin, tree, arrival in records["falling"]:
                lines.append(f"  falling edge, left out above: {pin} ({tree}) {arrival}")
    return lines


def test_clock_misses(sessions):
    """Shift and capture at the slow corner, over every register from the clk_core pad"""
    misses = []
    for mode in MODES:
        if mode == "func":
            continue
        trees = {fields[0]: fields[1:] for fields in sessions[(mode, "slow")]["tree"]}
        low = min(float(trees[tree][2]) for tree in TREES)
        high = max(float(trees[tree][3]) for tree in TREES)
        if high > INSERTION_LIMIT:
            misses.append(f"{mode} insertion {high:.3f} ns over {INSERTION_LIMIT}")
        if high - low > SPREAD_LIMIT:
            misses.append(f"{mode} spread {high - low:.3f} ns over {SPREAD_LIMIT}")
    return misses


def write_csv(path, cells):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
        writer.writerow(["cell", "master", "area_um2", "prefix"] + [f"slack_{mode}_{corner}" for mode, corner in sessions]
                        + ["worst_mode", "worst_corner", "worst_slack", "start", "end", "start_clock", "end_clock",
                           "start_tree", "end_tree", "class"])
        for name in sorted(cells):
            cell = cells[name]
            row = [name, cell["master"], f"{cell['area']:.2f}", cell["prefix"]]
            row += [f"{cell['paths'][key]['slack']:.4f}" if key in cell["paths"] else "none" for key in sessions]
            if cell["worst"]:
                (mode, corner), path = cell["worst"]
                row += [mode, corner, f"{path['slack']:.4f}", path["start"], path["end"], path["start_clock"],
                        path["end_clock"], path["start_tree"], path["end_tree"], path["class"]]
            else:
                row += ["", "", "", "", "", "", "", "", "", "none"]
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="extraction; without it the placement estimate is used")
    parser.add_argument("--reference", type=Path, required=True, help="synthesis netlist")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions, report and CSV")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--merge-only", action="store_true", help="merge the session files already in --out")
    parser.add_argument("--excerpt", type=Path, help="short summary, headed by this command line")
    parser.add_argument("--append", action="store_true", help="append the excerpt to its file")
    parser.add_argument("--check-test-clocks", action="store_true",
                        help="fail when the test modes' clock insertion or spread is over its limit")
    args = parser.parse_args()
    for path in (args.odb, args.reference, args.spef):
        if path is not None and not path.is_file():
            raise SystemExit(f"error: missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    started = time.monotonic()
    sessions, times, failed = {}, {}, []
    if args.merge_only:
        for mode in MODES:
            for corner in CORNERS:
                sessions[(mode, corner)] = parse(args.out / f"{mode}_{corner}.txt")
                times[(mode, corner)] = float("nan")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_session, args, args.out, mode, corner) for mode in MODES for corner in CORNERS
                if not args.merge_only]
        for job in concurrent.futures.as_completed(jobs):
            mode, corner, code, seconds, out, log = job.result()
            times[(mode, corner)] = seconds
            print(f"{mode} {corner}: exit {code}, {seconds:.0f} s, {log}", flush=True)
            if code != 0:
                failed.append(f"{mode} {corner} (exit {code}, see {log})")
            else:
                sessions[(mode, corner)] = parse(out)
    if failed:
        raise SystemExit("error: sessions failed: " + ", ".join(failed))

    first = sessions[(MODES[0], CORNERS[0])]
    for key, records in sessions.items():
        for kind in ("standard", "added", "resized", "removed", "registers"):
            if records[kind] != first[kind]:
                raise SystemExit(f"error: {kind} records of {key[0]} {key[1]} differ from {MODES[0]} {CORNERS[0]}")

    cells = delay_cells(sessions)
    lines = [f"Repair report of {args.odb}",
             f"parasitics ({MODES[0]}, {CORNERS[0]}): {first['session'][0][3]}",
             f"reference netlist: {args.reference}", ""]
    rows = [[f"{mode} {corner}", *sessions[(mode, corner)]["worst"][0][1::2], f"{times[(mode, corner)]:.0f}"]
            for mode in MODES for corner in CORNERS]
    lines += table(rows, ["session", "worst hold ns", "worst setup ns", "run time s"])
    registers = ", ".join(f"{tree} {count}" for tree, count in first["registers"])
    lines += ["", f"Registers by clock tree: {registers}", ""]
    cell_lines = cell_section(first)
    delay_lines = delay_section(cells, sessions)
    clock_lines = clock_section(sessions)
    lines += cell_lines + [""] + delay_lines + [""] + clock_lines
    lines.append("")
    lines.append(f"{len(sessions)} sessions in {time.monotonic() - started:.0f} s")
    report = args.out / "repair_report.txt"
    report.write_text("\n".join(lines) + "\n")

    # Excerpt: cell tables, delay-cell classes and the slow corner's clock tables
    if args.excerpt:
        command = " ".join(["scripts/repair_report.py"] + sys.argv[1:])
        excerpt = [f"Generated by {command}", f"database {args.odb}", ""]
        excerpt += lines[4:12] + cell_lines[:cell_lines.index("Cells added after synthesis, by name prefix") - 1]
        excerpt += [""] + delay_lines[:delay_lines.index("Hold paths through the delay cells per session") - 1]
        for mode in MODES:
            start = clock_lines.index(f"{mode}, slow corner" + (" (each tree from its own clock source)"
                                                                  if mode == "func" else ""))
            excerpt += [""] + [line for line in clock_lines[start:start + 9] if not line.startswith("  SRAM")]
        with open(args.excerpt, "a" if args.append else "w") as stream:
            stream.write(("\n" if args.append else "") + "\n".join(excerpt) + "\n")
    write_csv(args.out / "delay_cells.csv", cells)
    print("\n".join(lines))
    print(f"written {report} and {args.out / 'delay_cells.csv'}")
    if args.check_test_clocks:
        misses = test_clock_misses(sessions)
        for miss in misses:
            print(f"FAIL test clocks: {miss}")
        if misses:
            return 1
        print("test clocks PASS: insertion and spread within their limits in shift and capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
