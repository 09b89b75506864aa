#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--utilisation", type=float, help="target of a partition's floorplan, as a fraction")
parser.add_argument("--tolerance", type=float, default=0.02)
parser.add_argument("--partition", help="master of the partitions, for the channels of a top")
parser.add_argument("--channel", type=float, default=30.0, help="widest channel between partitions, um")
args = parser.parse_args()

try:
    masters = layout.read_lef_masters(args.lef)
    design = layout.read_def(args.layout)
except (OSError, AttributeError) as error:
    print(f"cannot read the layout: {error}")
    print("FAIL")
    sys.exit(1)

missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
if missing:
    print(f"no LEF for {', '.join(missing[:5])}")
    print("FAIL")
    sys.exit(1)
failed = False

# Starting utilisation is the area of the standard cells and the macros over the core (the
# rows' outline), read at the floorplan with the scan flops and tie cells in.
if args.utilisation is not None:
    rows = design["rows"]
    if not rows:
        print("the layout has no rows")
        print("FAIL")
        sys.exit(1)
    height = masters[f"site {rows[0]['site']}"]["height"]
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step_x"] for r in rows), max(r["y"] for r in rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    taken = [layout.clip(layout.footprint(c, masters[c["master"]]), core) for c in macros.values()]
    taken += [layout.clip(b["box"], core) for b in design["blockages"] if not b["soft"] and not b["partial"]]
    free = core_area - layout.union_area(taken)

    # spare modules are not part of the sizing, so they are counted apart
    cells = [c for n, c in design["components"].items()
             if n not in macros and not c["master"].startswith(NOT_LOGIC) and not n.startswith("spare_")]
    spares = [c for n, c in design["components"].items() if n.startswith("spare_")]
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells)
    spare_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in spares)
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())

    utilisation = (cell_area + macro_area) / core_area
    print(f"core {core_area:.0f} um2, macros and keep-outs {core_area - free:.0f} um2, free {free:.0f} um2")
    print(f"{len(cells)} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")
    print(f"cells over the area left to them: {100 * cell_area / free:.1f}%")
    print(f"{len(spares)} spare cells of {spare_area:.0f} um2, "
          f"{100 * (cell_area + spare_area + macro_area) / core_area:.1f}% with them")
    print(f"FIGURE part_utilisation {100 * utilisation:.1f}")
    print(f"FIGURE part_utilisation_spares {100 * (cell_area + spare_area + macro_area) / core_area:.1f}")
    if abs(utilisation - args.utilisation) > args.tolerance:
        print(f"utilisation {100 * utilisation:.1f}% is outside {100 * args.utilisation:.0f}% "
              f"+/- {100 * args.tolerance:.0f} points")
        failed = True

# A channel lies between two partitions that face each other across one axis and overlap
# along the other. Partitions that only meet at a corner form none.
if args.partition:
    boxes = {n: layout.footprint(c, masters[c["master"]]) for n, c in design["components"].items()
             if c["master"] == args.partition and c["x"] is not None}
    if len(boxes) < 2:
        print(f"{len(boxes)} placed {args.partition} in the layout, too few for a channel")
        print("FAIL")
        sys.exit(1)
    names = sorted(boxes)
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_x = max(a[0], b[0]) - min(a[2], b[2])
            across_y = max(a[1], b[1]) - min(a[3], b[3])
            if across_x < 0 and across_y < 0:
                print(f"{first} and {second} overlap")
                failed = True
                continue
            if across_y < 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                channel = (across_x, first, second, "vertical")
            elif across_x < 0:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                channel = (across_y, first, second, "horizontal")
            else:
                continue
            between = [n for n, c in boxes.items() if n not in (first, second)
                       and c[0] < gap[2] and gap[0] < c[2] and c[1] < gap[3] and gap[1] < c[3]]
            if not between:
                channels.append(channel)
    for width, first, second, direction in sorted(channels, key=lambda c: (c[1], c[2])):
        print(f"{direction} channel {first} to {second}: {width:.2f} um")
    if not channels:
        print("no channel between partitions")
        print("FAIL")
        sys.exit(1)
    widest = max(channels)
    print(f"FIGURE top_channel_max_um {widest[0]:.2f}")
    if widest[0] > args.channel:
        print(f"channel {widest[1]} to {widest[2]} is {widest[0]:.2f} um, over {args.channel:.0f} um")
        failed = True

if args.utilisation is None and not args.partition:
    print("nothing to measure: give --utilisation or --partition")
    failed = True
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
