"""The kit's TopMetal2 rules on the final GDS, its recommended rule TM2.bR included.

Sign-off's DRC does not report TM2.bR (at least 5.0 um beside a TopMetal2 line wider
than 5.0 um over a parallel run of more than 50.0 um), which the core ring's two
8 um TopMetal2 lines along the north and south sides are subject to. This check runs
the kit's KLayout deck on its topmetal2 table alone, with the recommended rules on,
and fails on any marker, or when the deck did not run or did not run TM2.bR.

    $PYTHON_EXE scripts/check_topmetal2.py --gds .../6_final.gds --out build/drc_tm2
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
TOP = "amaryllis_chip"
RULES = ["TM2.a", "TM2.b", "TM2.bR"]


def give_up(text):
    print(f"error: {text}")
    print("TOPMETAL2 FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        give_up(f"missing GDS {args.gds}")
    runner = os.path.join(DECK, "run_drc.py")
    if not os.path.isfile(runner):
        give_up(f"missing the kit's DRC runner {runner}")
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".lyrdb", ".log")):
            os.remove(os.path.join(args.out, name))

    command = [sys.executable, runner, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               "--table=topmetal2", f"--run_dir={os.path.abspath(args.out)}", "--mp=1"]
    print("running", " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "run_drc.out"), "w") as handle:
        handle.write(result.stdout)

    reports = [name for name in os.listdir(args.out) if name.endswith(".lyrdb")]
    logs = [name for name in os.listdir(args.out) if name.endswith(".log")]
    if len(reports) != 1 or len(logs) != 1:
        give_up(f"expected one report and one log in {args.out}, found {reports} and {logs} "
                f"(runner exit code {result.returncode})")
    log = open(os.path.join(args.out, logs[0])).read()
    for rule in RULES:
        if f"Executing rule {rule}" not in log:
            give_up(f"the deck did not run {rule} (see {logs[0]})")

    try:
        root = ET.parse(os.path.join(args.out, reports[0])).getroot()
    except ET.ParseError as error:
        give_up(f"unreadable report {reports[0]}: {error}")
    items = root.find("items")
    if items is None:
        give_up(f"no items section in {reports[0]}")
    counts = {}
    places = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            give_up(f"an item without a category in {reports[0]}")
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.findall("values/value")]
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", " ".join(values))]
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            places.setdefault(category, []).append(
                f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})")

    failed = 0
    for rule in sorted(set(RULES) | set(counts)):
        count = counts.get(rule, 0)
        where = ", ".join(places.get(rule, [])[:10])
        print(f"{'pass' if count == 0 else 'FAIL':5} {rule:8} {count} markers {where}".rstrip())
        failed += count
    if result.returncode != 0:
        give_up(f"the kit's DRC runner ended with exit code {result.returncode}")
    print(f"{failed} markers of the kit's TopMetal2 rules in {args.gds}")
    print("TOPMETAL2 PASS" if failed == 0 else "TOPMETAL2 FAIL")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
