#!/usr/bin/env python3
"""Release 1.2's area-recovery targets, from two repair reports: the baseline and the new chip."""

import argparse
import re
import sys
from pathlib import Path


def figures(path):
    text = path.read_text()
    found = {}
    match = re.search(r"^with antenna and tap cells\s+([\d,]+)\s+([\d,]+)\s*$", text, re.M)
    if match:
        found["cells"] = int(match.group(1).replace(",", ""))
        found["cell_area"] = int(match.group(2).replace(",", ""))
    section = text.split("Repair cells by master", 1)[-1]
    match = re.search(r"^total\s+([\d,]+)\s+([\d,]+)\s*$", section, re.M)
    if match:
        found["repair_cells"] = int(match.group(1).replace(",", ""))
        found["repair_area"] = int(match.group(2).replace(",", ""))
    match = re.search(r"^sg13g2_dlygate4sd3_1\s+hold delay cells\s+([\d,]+)\s+([\d,]+)\s*$", text, re.M)
    found["delay_cells"] = int(match.group(1).replace(",", "")) if match else 0
    found["delay_area"] = int(match.group(2).replace(",", "")) if match else 0
    spans = re.findall(r"^(shift|capture), slow corner\n(?:.*\n)*?  all registers from the clk_core pad: "
                       r"insertion ([\d.]+), spread ([\d.]+)", text, re.M)
    for mode, insertion, spread in spans:
        found[f"{mode}_insertion"] = float(insertion)
        found[f"{mode}_spread"] = float(spread)
    missing = [key for key in ("cells", "cell_area", "repair_area", "shift_insertion", "capture_insertion")
               if key not in found]
    if missing:
        raise SystemExit(f"error: {path} has no {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", type=Path, help="repair_report.txt of release 1.1")
    parser.add_argument("release", type=Path, help="repair_report.txt of release 1.2")
    args = parser.parse_args()
    for path in (args.baseline, args.release):
        if not path.is_file():
            raise SystemExit(f"error: missing input {path}")
    base, new = figures(args.baseline), figures(args.release)

    rows = [
        ("repair cell area, um2", base["repair_area"], new["repair_area"],
         new["repair_area"] <= base["repair_area"] / 2, "at most half"),
        ("hold delay cells", base["delay_cells"], new["delay_cells"], None, "counted"),
        ("placed standard cells", base["cells"], new["cells"], None, "near 31,000"),
        ("standard-cell area, um2", base["cell_area"], new["cell_area"], new["cell_area"] < base["cell_area"],
         "smaller"),
    ]
    for mode in ("shift", "capture"):
        rows.append((f"{mode} insertion, slow, ns", base[f"{mode}_insertion"], new[f"{mode}_insertion"],
                     new[f"{mode}_insertion"] <= 3.5, "at most 3.5"))
        rows.append((f"{mode} spread, slow, ns", base[f"{mode}_spread"], new[f"{mode}_spread"],
                     new[f"{mode}_spread"] <= 0.6, "at most 0.6"))
    misses = 0
    for name, before, after, met, target in rows:
        status = "note" if met is None else ("met" if met else "MISS")
        misses += met is False
        print(f"{status:5} {name:28} {before:>10} -> {after:<10} ({target})")
    print(f"{misses} targets missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
