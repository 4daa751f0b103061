import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only top cell")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--width-um", type=float, default=5.0)
    parser.add_argument("--run-um", type=float, default=50.0)
    parser.add_argument("--space-um", type=float, default=5.0)
    parser.add_argument("--allow-empty", action="store_true", help="a level without TopMetal2 passes")
    parser.add_argument("--report", help="text file listing every violation")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise RuntimeError(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]

    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    metal = db.Region()
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
        metal.merge()
    print(f"topmetal2_spacing: {top.name}, {metal.count()} merged TopMetal2 polygons on {args.layer}")
    if metal.is_empty():
        if args.allow_empty:
            print("topmetal2_spacing: no TopMetal2 in this level")
            return 0
        print("topmetal2_spacing: ERROR no TopMetal2 shapes found")
        return 2

    # WIDE PARTS
    # Shrinking by half the width and growing back keeps only the parts of a
    # line that are wider than the width, as the kit's deck does.
    dbu = layout.dbu
    half = round(args.width_um / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    print(f"topmetal2_spacing: {wide.count()} polygons wider than {args.width_um:g} um")

    # SPACING
    # Only edge pairs that face each other for more than the run length count.
    # Shielding is turned off because every wide part lies on its own line,
    # which would otherwise hide it. No third line fits in a 5 um space, so
    # no pair is reported across one.
    pairs = metal.separation_check(
        wide,
        round(args.space_um / dbu),
        False,
        db.Metrics.Projection,
        None,
        round(args.run_um / dbu) + 1,
        None,
        False,
    )
    places = {}
    for pair in pairs.each():
        places.setdefault(pair.bbox().to_s(), pair)
    violations = sorted(places.values(), key=lambda pair: pair.distance())
    lines = []
    for pair in violations:
        box = pair.bbox()
        lines.append(
            f"{pair.distance() * dbu:.3f} um apart over {max(pair.first.length(), pair.second.length()) * dbu:.1f} um "
            f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
        )
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print(f"topmetal2_spacing: FAIL {line}")
    print(
        f"topmetal2_spacing: {len(violations)} places under {args.space_um:g} um where a line wider than "
        f"{args.width_um:g} um runs beside another for over {args.run_um:g} um"
    )
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"topmetal2_spacing: ERROR {error}")
        status = 2
    print("TOPMETAL2_SPACING " + {0: "PASS", 1: "FAIL"}.get(status, "ERROR"))
    sys.exit(status)
