"""Layouts for scripts/check_tm2_br.py, written as GDS into the folder given.

Each is a top cell amaryllis_chip with TopMetal2 (134/0) only, in um:
  tm2_br_good.gds  two 8.0 um lines 5.0 um apart over 1,818 um, as the core ring
                   now stands; a 2.2 um strap 3.0 um beside an 8.0 um line over
                   50.0 um (not more than 50.0); two 5.0 um lines 2.2 um apart over
                   200 um (neither wider than 5.0): no marker
  tm2_br_bad.gds   the same, with the ring's lines 2.0 um apart, as at commit
                   0a37ef1, and the strap 4.9 um beside its line over 60 um:
                   two markers, at (1241.52, 338.04) and (1000.00, 1197.55)

    $PYTHON_EXE tests/cases/tm2_br_cases.py build/tm2_br
"""

import os
import sys

import klayout.db as kdb


def write(path, ring_space, strap_space, strap_run):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("amaryllis_chip")
    layer = layout.layer(134, 0)

    def rect(x0, y0, x1, y1):
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    # Core ring, south side: the outer line, then the inner one ending 2.4 um below the core
    rect(332.357, 339.04 - ring_space - 8.0, 2150.683, 339.04 - ring_space)
    rect(332.357, 339.04, 2150.683, 347.04)
    # A strap beside a wide line
    rect(900.0, 1200.0, 1100.0, 1208.0)
    rect(1000.0 - strap_run / 2, 1200.0 - strap_space - 2.2, 1000.0 + strap_run / 2, 1200.0 - strap_space)
    # Two lines of exactly 5.0 um
    rect(500.0, 1500.0, 700.0, 1505.0)
    rect(500.0, 1507.2, 700.0, 1512.2)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "tm2_br_good.gds"), 5.0, 3.0, 50.0)
    write(os.path.join(out, "tm2_br_bad.gds"), 2.0, 4.9, 60.0)


if __name__ == "__main__":
    main()
