"""The kit's recommended rule TM2.bR on the final GDS, as its text states it.

TM2.bR: min. space of TopMetal2 lines, if at least one line is wider than 5.0 um and
the parallel run is more than 50.0 um, is 5.0 um (not checked within IND regions).

Sign-off's DRC reported no TM2.bR marker on the chip of commit 0a37ef1, whose core
ring's two 8 um TopMetal2 lines stood 2 um apart over a run of 1,809 um, and the
kit's KLayout deck, run on its topmetal2 table with the recommended rules, finds
none there either: it writes the rule as a separation check between TopMetal2 and
its own parts wider than 5.0 um with the default shielding, under which the wide
line's own edges shield the gap beside it. This check takes the deck's
layers and figures and runs the separation check unshielded and by projection, so
that each marker spans the parallel run alone, merges the markers of each gap and
fails on every gap whose run is more than 50.0 um, in any cell. It also fails when
the GDS or its TopMetal2 cannot be read.

    $PYTHON_EXE scripts/check_tm2_br.py --gds .../6_final.gds
"""

import argparse
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("error: no klayout module in this Python; run it with $PYTHON_EXE")
    print("TM2_BR FAIL")
    sys.exit(1)

TOP = "amaryllis_chip"
TOPMETAL2 = (134, 0)
IND = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def give_up(text):
    print(f"error: {text}")
    print("TM2_BR FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        give_up(f"missing GDS {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        give_up(f"unreadable GDS {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        give_up(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    def units(um):
        return int(round(um / dbu))

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(index)).merged()

    metal = region(TOPMETAL2)
    if metal.is_empty():
        give_up(f"no TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} in {args.top}")
    metal = metal - region(IND)
    # The parts of lines wider than 5.0 um; a line of exactly 5.0 um vanishes
    wide = metal.sized(-units(WIDE_UM / 2)).sized(units(WIDE_UM / 2))
    pairs = metal.separation_check(wide, units(SPACE_UM), False, kdb.Region.Projection, None, None, None, False)
    gaps = pairs.polygons().merged()

    markers = []
    for gap in gaps.each():
        box = gap.bbox()
        run = max(box.width(), box.height()) * dbu
        if run > RUN_UM:
            centre = box.center()
            markers.append((centre.x * dbu, centre.y * dbu, min(box.width(), box.height()) * dbu, run))
    markers.sort()

    print(f"{metal.count()} TopMetal2 polygons, {wide.count()} with parts wider than {WIDE_UM} um, "
          f"{gaps.count()} gaps under {SPACE_UM} um beside them")
    for x, y, space, run in markers:
        print(f"FAIL  TM2.bR at ({x:.2f}, {y:.2f}) in {args.top}: {space:.2f} um over a run of {run:.2f} um")
    print(f"{len(markers)} markers of TM2.bR in {args.gds}")
    print("TM2_BR PASS" if not markers else "TM2_BR FAIL")
    sys.exit(0 if not markers else 1)


if __name__ == "__main__":
    main()
