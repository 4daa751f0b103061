import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--gap-um", type=float, default=4.0, help="space between the two wide straps")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_lines")
metal = layout.layer(134, 0)


def strap(x0, y0, x1, y1):
    top.shapes(metal).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


# WIDE STRAPS
# Two 10 um straps beside each other over 200 um.
strap(0, 0, 200, 10)
strap(0, 10 + args.gap_um, 200, 20 + args.gap_um)

# ALLOWED NEIGHBOURS
# Straps of exactly 5 um at 2 um, and a wide strap 3 um from a short stub.
strap(0, 100, 300, 105)
strap(0, 107, 300, 112)
strap(0, 200, 200, 210)
strap(20, 213, 60, 218)

layout.write(args.gds)
