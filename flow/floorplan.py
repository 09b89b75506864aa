#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = re.findall(r"PIN (\S+)", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_instances(netlist, masters):
    counts = {}
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--utilisation", type=float, required=True)
parser.add_argument("--aspect", type=float, required=True)
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--channel", type=float, required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--abstract")
parser.add_argument("--spare-pitch", type=float, required=True)
parser.add_argument("--spare-reach", type=float, required=True)
parser.add_argument("--site", default="CoreSite")
parser.add_argument("--out", required=True)
args = parser.parse_args()

masters = read_lefs(args.lef)
tech = "\n".join(Path(p).read_text() for p in args.lef)
site = re.search(rf"^SITE\s+{args.site}\s*$.*?SIZE\s+([\d.]+) BY ([\d.]+)", tech, re.S | re.M)
site_width, row_height = float(site.group(1)), float(site.group(2))

counts = read_instances(args.netlist, masters)
cell_area = sum(n * masters[m]["width"] * masters[m]["height"]
                for m, n in counts.items() if masters[m]["class"] != "BLOCK")
blocks = {m: n for m, n in counts.items() if masters[m]["class"] == "BLOCK"}
macro_area = sum(n * masters[m]["width"] * masters[m]["height"] for m, n in blocks.items())

# memories by their ports: a second port (B_) marks a link buffer
two_port = [m for m in blocks if any(p.startswith("B_") for p in masters[m]["pins"])]
one_port = [m for m in blocks if m not in two_port]
if len(two_port) != 1 or blocks[two_port[0]] != 2 or len(one_port) != 1 or blocks[one_port[0]] != 1:
    raise SystemExit(f"floorplan: expected two 2P and one 1P memory, found {blocks}")
buffer_master = masters[two_port[0]]
bins_master = masters[one_port[0]]

# cells that the floorplan stage adds: every flop becomes its scan twin, and every pin tied to
# a constant gets a tie cell of its own
netlist_text = Path(args.netlist).read_text()
scan_growth = 0.0
for master, count in counts.items():
    twin = re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master)
    if twin != master and twin in masters:
        scan_growth += count * (masters[twin]["width"] * masters[twin]["height"]
                                - masters[master]["width"] * masters[master]["height"])
tie_growth = 0.0
for master, net in re.findall(r"^\s*(sg13g2_tie(?:hi|lo))\s+\S+\s*\(\s*\.\w+\(([^)\s]+)\s*\)", netlist_text, re.M):
    loads = len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", netlist_text)) - 1
    tie_growth += max(loads - 1, 0) * masters[master]["width"] * masters[master]["height"]
cell_area += scan_growth + tie_growth

# outline from the starting utilisation of cells and memories
core_area = (cell_area + macro_area) / args.utilisation
core_width = math.sqrt(core_area / args.aspect)
# the link buffers, their keep-outs and a strip of logic east of them at least four keep-outs wide
least_width = buffer_master["width"] + 6 * args.halo
core_width = snap_up(max(core_width, least_width), site_width)
core_height = snap_up(core_area / core_width, row_height)
halo = args.halo

# memory column along the west side
lower_y = snap_up(halo, row_height)
upper_y = snap_up(lower_y + buffer_master["height"] + 2 * halo + args.channel, row_height)
bins_y = snap_down(core_height - halo - bins_master["height"], row_height)
column_x = snap_up(halo, site_width)
if bins_y - (upper_y + buffer_master["height"]) < 2 * halo:
    core_height = snap_up(upper_y + buffer_master["height"] + 4 * halo + bins_master["height"], row_height)
    bins_y = snap_down(core_height - halo - bins_master["height"], row_height)

margin_x = snap_up(args.margin, site_width)
margin_y = snap_up(args.margin, row_height)

# An abstract that the top was laid out against keeps its outline and pins, and with the outline
# the memories.
abstract_pins = {}
if args.abstract:
    text = Path(args.abstract).read_text()
    outline = [float(value) for value in re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M).groups()]
    core_width = snap_down(outline[0] - 2 * margin_x, site_width)
    core_height = snap_down(outline[1] - 2 * margin_y, row_height)
    bins_y = snap_down(core_height - halo - bins_master["height"], row_height)
    if bins_y - (upper_y + buffer_master["height"]) < 2 * halo or core_width < least_width:
        raise SystemExit(f"floorplan: the outline of {args.abstract} does not hold the memories")
    if (cell_area + macro_area) / (core_width * core_height) > args.utilisation + 0.01:
        raise SystemExit(f"floorplan: the outline of {args.abstract} is over {args.utilisation + 0.01:.3f} full")
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if len(shapes) != 1:
            raise SystemExit(f"floorplan: pin {name} of {args.abstract} has {len(shapes)} shapes, not one")
        abstract_pins[name] = shapes[0]
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y

placements = [
    {"master": two_port[0], "index": 1, "x": column_x, "y": lower_y, "orient": "MX", "pins": "up"},
    {"master": two_port[0], "index": 0, "x": column_x, "y": upper_y, "orient": "R0", "pins": "down"},
    {"master": one_port[0], "index": 0, "x": column_x, "y": bins_y, "orient": "R0", "pins": "down"},
]
for place in placements:
    place["x"] = round(place["x"] + margin_x, 3)
    place["y"] = round(place["y"] + margin_y, 3)

# pins: links at the south-west corner, mapping and merge at the north-east corner, clock north
channel_top = upper_y + margin_y
pin_regions = [
    {"ports": "rx0_*", "edge": "left", "begin": 0.0, "end": round(channel_top, 3)},
    {"ports": "rx1_*", "edge": "bottom", "begin": 0.0, "end": round(0.45 * die_width, 3)},
    {"ports": "map_*", "edge": "top", "begin": round(0.55 * die_width, 3), "end": round(die_width, 3)},
    {"ports": "mrg_*", "edge": "right", "begin": round(0.60 * die_height, 3), "end": round(die_height, 3)},
    {"ports": "sys_clk", "edge": "top", "begin": round(0.48 * die_width, 3), "end": round(0.50 * die_width, 3)},
    {"ports": "rst_n scan_*", "edge": "top", "begin": round(0.44 * die_width, 3), "end": round(0.48 * die_width, 3)},
    {"ports": "cfg_* sts_*", "edge": "right", "begin": round(0.40 * die_height, 3), "end": round(0.60 * die_height, 3)},
]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

(out / "outline.mk").write_text(
    f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {die_width - margin_x:.3f} {die_height - margin_y:.3f}\n")

lines = []
for master in sorted({p["master"] for p in placements}):
    variable = "two_port" if master in two_port else "one_port"
    lines.append(f'set {variable} [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == {master}"] '
                 f'{{get_full_name $cell}}]]')
lines.append("")
for place in placements:
    variable = "two_port" if place["master"] in two_port else "one_port"
    lines.append(f'place_macro -macro_name [lindex ${variable} {place["index"]}] '
                 f'-location {{{place["x"]} {place["y"]}}} -orientation {place["orient"]} -exact')
lines.append("")
lines.append("# keep-out around every memory: no rows, and a placement blockage for global placement")
lines.append(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
lines.append("set block [ord::get_db_block]")
lines.append(f"set halo [expr {{round({halo} * [$block getDbUnitsPerMicron])}}]")
lines.append("set core [$block getCoreArea]")
lines.append("foreach name [concat $two_port $one_port] {")
lines.append("    set box [[$block findInst $name] getBBox]")
lines.append("    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] "
             "[expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] "
             "[expr {min([$box yMax] + $halo, [$core yMax])}]")
lines.append("}")
(out / "macros.tcl").write_text("\n".join(lines) + "\n")

lines = []
for region in pin_regions:
    names = " ".join(f"[get_ports {{{pattern}}}]" for pattern in region["ports"].split())
    lines.append(f'set_io_pin_constraint -pin_names [concat {names}] '
                 f'-region {region["edge"]}:{region["begin"]}-{region["end"]}')
for name, (layer, x0, y0, x1, y1) in sorted(abstract_pins.items()):
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}}} "
                 f"-pin_size {{{x1 - x0:.3f} {y1 - y0:.3f}}}")
(out / "pins.tcl").write_text("\n".join(lines) + "\n")

# Spare modules: one a tile of at most the spare pitch, at the tile centre or the legal spot
# nearest it. The channel between the link buffers takes one only where nothing outside it
# reaches its logic.
tile_columns = math.ceil(core_width / args.spare_pitch - 1e-9)
tile_rows = math.ceil(core_height / args.spare_pitch - 1e-9)
tile_x, tile_y = core_width / tile_columns, core_height / tile_rows
lower_top = lower_y + buffer_master["height"]
channel_box = (margin_x, margin_y + lower_top + halo,
               margin_x + column_x + buffer_master["width"] + halo, margin_y + upper_y - halo)
lines = [f"tile {tile_x:.3f} {tile_y:.3f}", f"reach {args.spare_reach:.3f}",
         "channel " + " ".join(f"{value:.3f}" for value in channel_box)]
for row in range(tile_rows):
    for column in range(tile_columns):
        lines.append(f"point {row} {column} {margin_x + (column + 0.5) * tile_x:.3f} {margin_y + (row + 0.5) * tile_y:.3f}")
(out / "spares.txt").write_text("\n".join(lines) + "\n")

summary = {
    "utilisation": args.utilisation,
    "cell_area": round(cell_area, 1),
    "macro_area": round(macro_area, 1),
    "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
    "core": [margin_x, margin_y, round(die_width - margin_x, 3), round(die_height - margin_y, 3)],
    "halo": halo,
    "macros": placements,
    "pins": pin_regions,
    "spares": {"tile": [round(tile_x, 3), round(tile_y, 3)], "reach": args.spare_reach,
               "channel": [round(value, 3) for value in channel_box]},
}
(out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
print(f"floorplan: scan flops add {scan_growth:.0f} um2, tie cells {tie_growth:.0f} um2")
print(f"floorplan: cells {cell_area:.0f} um2, memories {macro_area:.0f} um2, "
      f"die {die_width:.2f} x {die_height:.2f} um")
