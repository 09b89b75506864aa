#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

KIT = {
    "dfrbp_0": "sg13g2_dfrbp_1", "tielo_0": "sg13g2_tielo", "tiehi_0": "sg13g2_tiehi", "mux2_0": "sg13g2_mux2_1",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1", "inv4_0": "sg13g2_inv_4", "a21oi_0": "sg13g2_a21oi_1", "xor2_0": "sg13g2_xor2_1",
    "buf4_0": "sg13g2_buf_4",
}
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
SPARE = re.compile(r"spare_(\d+_\d+(?:_\d+)?)_([a-z0-9]+_\d+)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--level", required=True, help="prefix of the figures")
parser.add_argument("--reach", type=float, default=100.0, help="farthest logic cell from a module, um")
parser.add_argument("--revision", help="instance of the metal revision, whose bits each have a tie pair")
parser.add_argument("--bits", type=int, default=4)
args = parser.parse_args()

try:
    masters = layout.read_lef_masters(args.lef)
    design = layout.read_def(args.layout)
except (OSError, AttributeError, ValueError) as error:
    print(f"cannot read the layout: {error}")
    print("FAIL")
    sys.exit(1)
components = {name.replace("\\", ""): c for name, c in design["components"].items()}
missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
if missing or not design["rows"]:
    print(f"no LEF for {', '.join(missing[:5])}" if missing else "the layout has no rows")
    print("FAIL")
    sys.exit(1)
failures = []


def fail(message):
    print(message)
    failures.append(message)


def box(name):
    component = components[name]
    return layout.footprint(component, masters[component["master"]])


def centre(name):
    left, bottom, right, top = box(name)
    return (left + right) / 2, (bottom + top) / 2


def distance(point, rectangle):
    return math.hypot(max(rectangle[0] - point[0], 0, point[0] - rectangle[2]),
                      max(rectangle[1] - point[1], 0, point[1] - rectangle[3]))


# pin to net, and each net's pins
net_of = {}
for net, pins in design["nets"].items():
    for instance, pin in pins:
        net_of[(instance.replace("\\", ""), pin)] = net
pins_of = {net: [(i.replace("\\", ""), p) for i, p in pins] for net, pins in design["nets"].items()}

# modules: the kit complete, every input on the module's own tie-low output
modules = {}
for name, component in components.items():
    match = SPARE.fullmatch(name)
    if match:
        modules.setdefault(match.group(1), {})[match.group(2)] = name
for module, parts in sorted(modules.items()):
    found = {part: components[name]["master"] for part, name in parts.items()}
    if found != KIT:
        lacking = sorted(set(KIT) - set(found))
        extra = sorted(set(found) - set(KIT))
        wrong = sorted(p for p in set(KIT) & set(found) if found[p] != KIT[p])
        fail(f"module {module} is incomplete: lacks {lacking}, has extra {extra}, wrong masters {wrong}")
        continue
    low = net_of.get((parts["tielo_0"], "L_LO"))
    for part, name in sorted(parts.items()):
        component = components[name]
        if component["status"] != "FIXED":
            fail(f"{name} is {component['status']}, not FIXED")
        for pin, kind in masters[component["master"]]["pins"].items():
            if kind["direction"] != "INPUT" or kind["use"] in ("POWER", "GROUND"):
                continue
            if low is None or net_of.get((name, pin)) != low:
                fail(f"{name}/{pin} is on {net_of.get((name, pin), 'no net')}, not on its module's tie-low output")

rows = design["rows"]
height = masters[f"site {rows[0]['site']}"]["height"]
core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
        max(r["x"] + r["count"] * r["step_x"] for r in rows), max(r["y"] for r in rows) + height)
core_area = (core[2] - core[0]) * (core[3] - core[1])
spare_cells = [name for parts in modules.values() for name in parts.values()]
spare_area = sum(masters[components[n]["master"]]["width"] * masters[components[n]["master"]]["height"]
                 for n in spare_cells)
print(f"FIGURE {args.level}_spare_modules {len(modules)}")
print(f"FIGURE {args.level}_spare_cells {len(spare_cells)}")
print(f"FIGURE {args.level}_spare_area_pct {100 * spare_area / core_area:.2f}")
if not modules:
    fail("no spare module in the layout")

# reach: every logic cell's centre to the nearest cell of the nearest module, modules found
# by buckets of the reach
bucket = args.reach
buckets = {}
for module, parts in modules.items():
    for name in parts.values():
        rectangle = box(name)
        key = (int(rectangle[0] // bucket), int(rectangle[1] // bucket))
        buckets.setdefault(key, []).append((module, rectangle))
logic = [n for n, c in components.items()
         if masters[c["master"]]["class"] == "CORE" and not c["master"].startswith(NOT_LOGIC)
         and not SPARE.fullmatch(n) and c["x"] is not None]
farthest = (0.0, None, None)
for name in logic:
    point = centre(name)
    near, nearest = math.inf, None
    key = (int(point[0] // bucket), int(point[1] // bucket))
    ring = 0
    while buckets:
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                for module, rectangle in buckets.get((key[0] + dx, key[1] + dy), []):
                    reach = distance(point, rectangle)
                    if reach < near:
                        near, nearest = reach, module
        if near <= ring * bucket or ring > 100:
            break
        ring += 1
    if near > farthest[0]:
        farthest = (near, name, nearest)
reach, name, module = farthest
print(f"FIGURE {args.level}_spare_reach_um {reach:.2f}")
if name:
    x, y = centre(name)
    print(f"farthest logic cell {name} at ({x:.2f}, {y:.2f}) um, {reach:.2f} um from module {module}")
if reach > args.reach:
    fail(f"{name} lies {reach:.2f} um from the nearest module, over {args.reach:.0f} um")

# Metal revision: each bit's net is driven by one cell of its own tie pair, and the other,
# open, stands beside it.
if args.revision:
    for bit in range(args.bits):
        pair = {kind: f"{args.revision}.g_bit[{bit}].u_{kind}" for kind in ("high", "low")}
        if any(cell not in components for cell in pair.values()):
            fail(f"revision bit {bit}: the tie pair is not whole ({', '.join(c for c in pair.values() if c not in components)} missing)")
            continue
        outputs = {kind: net_of.get((cell, "L_HI" if kind == "high" else "L_LO")) for kind, cell in pair.items()}
        loads = {kind: [p for p in pins_of.get(net, []) if p[0] != pair[kind] and p[0] != "PIN"] if net else []
                 for kind, net in outputs.items()}
        driving = [kind for kind in pair if loads[kind]]
        if len(driving) != 1:
            fail(f"revision bit {bit}: {len(driving)} of its tie pair drive a load")
            continue
        used = driving[0]
        spare = "low" if used == "high" else "high"
        apart = math.dist(centre(pair[used]), centre(pair[spare]))
        load = min(math.dist(centre(pair[used]), centre(instance)) for instance, _ in loads[used])
        print(f"FIGURE {args.level}_revision_bit{bit}_pair_um {apart:.2f}")
        print(f"revision bit {bit} is {1 if used == 'high' else 0}, driven by {pair[used]}, "
              f"{apart:.2f} um from its open pair, {load:.2f} um from its load")

print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
