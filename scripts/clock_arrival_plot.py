"""Register clock arrivals of a test mode, before and after, as one PNG (needs matplotlib)."""

import argparse
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy

from repair_report import INSERTION_LIMIT, SPREAD_LIMIT, TREES, parse

COLOURS = ("tab:orange", "tab:blue")


def read_session(path):
    if not path.is_file():
        raise SystemExit(f"error: missing session file {path}")
    records = parse(path)
    mode, corner, odb = records["session"][0][:3]
    if mode == "func":
        raise SystemExit(f"error: {path} is a func session, with no arrivals from the clk_core pad")
    if not records["arrival"]:
        raise SystemExit(f"error: {path} has no arrival records")
    values = {tree: [] for tree in TREES}
    for tree, pin, arrival in records["arrival"]:
        if tree not in values:
            raise SystemExit(f"error: {path}: arrival of {pin} in unknown tree {tree}")
        values[tree].append(float(arrival))

    # Every arrival record must agree with its tree summary
    if sorted(fields[0] for fields in records["tree"]) != sorted(TREES):
        raise SystemExit(f"error: {path} does not summarize exactly the trees {', '.join(TREES)}")
    for tree, clock, count, low, high, mean in records["tree"]:
        found = values[tree]
        if len(found) != int(count) or not found or min(found) != float(low) or max(found) != float(high):
            raise SystemExit(f"error: {path}: {len(found)} arrivals of tree {tree} do not match its summary "
                             f"({count} registers, {low} to {high} ns)")
    return mode, corner, odb, {tree: numpy.array(found) for tree, found in values.items()}


def read_run(paths):
    sessions = {}
    for path in paths:
        mode, corner, odb, values = read_session(path)
        if corner in sessions:
            raise SystemExit(f"error: two {corner} corner files given for one database: {path}")
        sessions[corner] = (mode, odb, values)
    return sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, nargs="+", required=True, help="session files of the earlier database")
    parser.add_argument("--after", type=Path, nargs="+", required=True, help="session files of the later database")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--out", type=Path, required=True, help="PNG file")
    args = parser.parse_args()

    runs = [(args.before_name, read_run(args.before)), (args.after_name, read_run(args.after))]
    corners = [corner for corner in ("slow", "fast") if corner in runs[0][1]]
    if set(runs[0][1]) != set(runs[1][1]):
        raise SystemExit(f"error: corners differ: {sorted(runs[0][1])} before, {sorted(runs[1][1])} after")
    modes = {mode for _, sessions in runs for mode, _, _ in sessions.values()}
    if len(modes) != 1:
        raise SystemExit(f"error: the files mix modes {sorted(modes)}")
    mode = modes.pop()

    figure, axes = plt.subplots(1, len(corners), figsize=(10, 6), dpi=100, squeeze=False)
    random = numpy.random.default_rng(1)
    for axis, corner in zip(axes[0], corners):
        notes = []
        for index, (name, sessions) in enumerate(runs):
            values = sessions[corner][2]
            offset = 0.2 if index == 0 else -0.2
            for row, tree in enumerate(TREES):
                y = len(TREES) - 1 - row + offset
                arrivals = values[tree]
                axis.scatter(arrivals, y + random.uniform(-0.12, 0.12, len(arrivals)), s=2, color=COLOURS[index],
                             alpha=0.35, linewidths=0, label=name if row == 0 else None)
                axis.plot([arrivals.min(), arrivals.max()], [y - 0.15, y - 0.15], color=COLOURS[index], linewidth=1)
            every = numpy.concatenate(list(values.values()))
            notes.append(f"{name}: insertion {every.max():.3f}, spread {every.max() - every.min():.3f} ns")
        if corner == "slow":
            axis.axvline(INSERTION_LIMIT, color="tab:red", linestyle="--", linewidth=1)
            axis.text(INSERTION_LIMIT, len(TREES) - 0.1, f" insertion limit {INSERTION_LIMIT} ns", color="tab:red",
                      fontsize=8, va="bottom")
            notes.append(f"limits: insertion {INSERTION_LIMIT}, spread {SPREAD_LIMIT} ns")
        axis.text(0.02, 0.02, "\n".join(notes), transform=axis.transAxes, fontsize=8, va="bottom",
                  bbox={"facecolor": "white", "edgecolor": "0.7"})
        axis.set_yticks(range(len(TREES)), list(reversed(TREES)))
        axis.set_ylim(-1.5, len(TREES) + 0.3)
        axis.set_xlabel("clock arrival from the clk_core pad (ns)")
        axis.set_title(f"{corner} corner", fontsize=10)
        axis.grid(axis="x", color="0.9")
    axes[0][0].set_ylabel("clock tree")

    figure.suptitle(f"Register clock arrivals in {mode} mode, {runs[0][0]} and {runs[1][0]}", fontsize=11)
    figure.legend(*axes[0][0].get_legend_handles_labels(), loc="upper center", bbox_to_anchor=(0.5, 0.95), ncols=2,
                  fontsize=9, markerscale=4, frameon=False)
    odbs = [sessions[corners[0]][1] for _, sessions in runs]
    figure.text(0.01, 0.01, f"Generated by scripts/clock_arrival_plot.py from repair_report.tcl sessions on "
                f"{odbs[0]} and {odbs[1]}", fontsize=6, color="0.4")
    figure.tight_layout(rect=(0, 0.03, 1, 0.93))
    figure.savefig(args.out, metadata={"Software": None})
    print(f"written {args.out}")
    for name, sessions in runs:
        for corner in corners:
            values = sessions[corner][2]
            print(f"{name}, {corner}: " + ", ".join(f"{tree} {values[tree].min():.3f} to {values[tree].max():.3f}"
                                                     for tree in TREES))


if __name__ == "__main__":
    main()
