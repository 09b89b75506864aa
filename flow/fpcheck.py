#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT ([-\d. ]+);", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\( (\S+) (\S+) \) (\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {
                "master": master,
                "status": status,
                "x": float(x) / units if x else None,
                "y": float(y) / units if y else None,
                "orient": orient,
            }
    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS")):
        match = re.match(r"(\S+) \+ NET (\S+)", entry.strip().lstrip("- "))
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        special = "+ SPECIAL" in entry
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
            "special": special,
        }
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    special_layers = set(re.findall(r"(?:NEW|ROUTED|\+ LAYER|\+ RECT) (\w+)", section(text, "SPECIALNETS")))
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+)\s*\??=\s*(.*)", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# y of a pin edge after the orientation: signal pins hug one edge of the memory
def pin_edge(component, master):
    ys = [rect[1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    bottom = min(ys) < master["height"] / 2
    flipped = component["orient"] in ("FS", "S")
    return "bottom" if bottom != flipped else "top"


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

masters = read_lefs(args.lef)
design = read_def(args.layout)
plan = json.loads(Path(args.floorplan).read_text())
config = settings(args.config)
failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


components = design["components"]
core = plan["core"]
halo = plan["halo"]
core_area = (core[2] - core[0]) * (core[3] - core[1])
macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
cells = {n: c for n, c in components.items() if n not in macros}

# utilisation
start = (plan["cell_area"] + plan["macro_area"]) / core_area
check(abs(start - plan["utilisation"]) <= 0.01,
      f"starting utilisation {100 * start:.1f}% against {100 * plan['utilisation']:.0f}%")
placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values())
placed = placed_area / core_area
check(plan["utilisation"] <= placed <= plan["utilisation"] + 0.10,
      f"placed utilisation {100 * placed:.1f}%, at most 10 points over the start (scan flops, scan_en tree, port buffers)")
unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
check(not unplaced, f"{len(unplaced)} unplaced instances")

# macros: count, orientation, pin edges and keep-outs
boxes = {n: footprint(c, masters[c["master"]]) for n, c in macros.items()}
two_port = sorted((n for n in macros if any(p.startswith("B_") for p in masters[macros[n]["master"]]["pins"])),
                  key=lambda n: boxes[n][1])
one_port = [n for n in macros if n not in two_port]
check(len(two_port) == 2 and len(one_port) == 1, f"memories: {len(two_port)} two-port and {len(one_port)} one-port")
for name in macros:
    check(macros[name]["status"] == "FIXED", f"{name} is fixed")
    box = boxes[name]
    check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} inside the core")
if len(two_port) == 2 and len(one_port) == 1:
    lower, upper = two_port
    bins = one_port[0]
    for name in two_port:
        check(boxes[name][0] - core[0] <= halo + 1.0, f"{name} on the west side, {boxes[name][0] - core[0]:.1f} um in")
    check(pin_edge(macros[lower], masters[macros[lower]["master"]]) == "top"
          and pin_edge(macros[upper], masters[macros[upper]["master"]]) == "bottom"
          and boxes[lower][3] < boxes[upper][1],
          f"link buffers {macros[lower]['orient']} below {macros[upper]['orient']}, pin edges facing across "
          f"a {boxes[upper][1] - boxes[lower][3]:.1f} um channel")
    check(core[3] - boxes[bins][3] <= halo + 4.0 and pin_edge(macros[bins], masters[macros[bins]["master"]]) == "bottom",
          f"bin memory at the north edge ({core[3] - boxes[bins][3]:.1f} um), pins facing down")
# Keep-outs hold by rows and blockages: no row enters one, and a placement blockage covers it.
# Global placement still leaves some cells over them until legalisation moves them onto rows.
text = Path(args.layout).read_text()
units = design["units"]
rows = []
for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    x, y, count, lines, step_x, step_y = map(int, match.groups())
    rows.append((x / units, y / units, (x + count * max(step_x, 1)) / units, y / units + 3.78 * lines))
blockages = [tuple(int(v) / units for v in match.groups()) for match in
             re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
for name, box in boxes.items():
    keep = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
    entering = [row for row in rows if row[0] < keep[2] - 0.01 and keep[0] + 0.01 < row[2]
                and row[1] < keep[3] - 0.01 and keep[1] + 0.01 < row[3]]
    covered = any(b[0] <= keep[0] + 0.01 and b[1] <= keep[1] + 0.01 and b[2] >= keep[2] - 0.01 and b[3] >= keep[3] - 0.01
                  for b in blockages)
    check(not entering and covered, f"{name}: {halo} um keep-out without rows ({len(entering)} enter) and under a blockage")
inside = 0
for name, component in cells.items():
    master = masters[component["master"]]
    x = component["x"] + master["width"] / 2
    y = component["y"] + master["height"] / 2
    if any(box[0] - halo < x < box[2] + halo and box[1] - halo < y < box[3] + halo for box in boxes.values()):
        inside += 1
print(f"info  {inside} cells ({100 * inside / len(cells):.1f}%) over a keep-out before legalisation")

# pins on their edges and in their stretches
die = design["die"]
for region in plan["pins"]:
    names = [n for n, p in design["pins"].items() if not p["special"]
             and any(fnmatch.fnmatchcase(n, pattern) for pattern in region["ports"].split())]
    wrong = []
    for name in names:
        pin = design["pins"][name]
        x, y = pin["x"], pin["y"]
        along = {"left": (x <= die[0] + 1, y), "right": (x >= die[2] - 1, y),
                 "bottom": (y <= die[1] + 1, x), "top": (y >= die[3] - 1, x)}[region["edge"]]
        if not (along[0] and region["begin"] <= along[1] <= region["end"]):
            wrong.append(name)
    check(names and not wrong, f"{region['ports']}: {len(names)} pins on the {region['edge']} edge from "
          f"{region['begin']:.0f} to {region['end']:.0f} um{', not ' + wrong[0] if wrong else ''}")

# routing layers
order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
check(low in order and high == "Metal5" and order.index(low) <= order.index(high),
      f"signal routing from {low} to {high}")
pin_layers = {p["layer"] for p in design["pins"].values() if not p["special"]}
check(all(order.index(layer) <= order.index("Metal5") for layer in pin_layers), f"signal pins on {sorted(pin_layers)}")
grid_layers = {layer for layer in design["special_layers"] if layer in order}
check("Metal5" in grid_layers and "TopMetal1" in grid_layers and "TopMetal2" not in grid_layers,
      f"grid on {sorted(grid_layers, key=order.index)}")

# scan chains, traced from each scan_in through buffers to scan_out
loads = {}
drivers = {}
for net, terms in design["nets"].items():
    for inst, pin in terms:
        key = (inst, pin)
        if inst == "PIN":
            continue
        direction = masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INOUT")
        if direction == "OUTPUT":
            drivers[net] = key
        else:
            loads.setdefault(net, []).append(key)
net_of = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
port_net = {name: pin["net"] for name, pin in design["pins"].items()}


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", components[inst]["master"]) is not None


def is_inverter(inst):
    return re.match(r"sg13g2_inv_", components[inst]["master"]) is not None


# the nets and loads that a net reaches through buffers and inverters, which placement adds on
# any net; each load carries the number of inversions on its way
def reach(net):
    nets, found, pending = set(), [], [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for inst, pin in loads.get(net, []):
            if is_buffer(inst):
                pending.append((net_of.get((inst, "X")), inversions))
            elif is_inverter(inst):
                pending.append((net_of.get((inst, "Y")), inversions + 1))
            else:
                found.append((inst, pin, inversions))
    return nets, found


flops = {n for n, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
chained = set()
lengths = []
for chain in range(2):
    net = port_net.get(f"scan_in[{chain}]")
    end_net = port_net.get(f"scan_out[{chain}]")
    count, last = 0, None
    while net is not None:
        following = [inst for inst, pin, inversions in reach(net)[1] if pin == "SCD" and inversions % 2 == 0]
        if len(following) != 1 or following[0] in chained:
            break
        last = following[0]
        chained.add(last)
        count += 1
        net = net_of.get((last, "Q"))
    reaches = last is not None and end_net in reach(net_of.get((last, "Q")))[0]
    check(reaches, f"chain {chain}: {count} flops from scan_in[{chain}] to scan_out[{chain}]")
    lengths.append(count)
    if last is not None:
        data_loads = [(inst, pin) for inst, pin, _ in reach(net_of.get((last, "Q")))[1] if pin != "SCD"]
        first_stage = len(data_loads) == 1 and data_loads[0][1] == "D" and data_loads[0][0] in flops
        check(not first_stage and "sync" not in last.lower(), f"chain {chain} ends on {last}, no synchroniser's first stage")
check(chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain")
check(len(lengths) == 2 and max(lengths) - min(lengths) <= max(1, max(lengths) // 100), f"chains balanced: {lengths}")

# scan_en reaches every scan enable through a tree of fan-out 8 at most; timing repair may
# turn a buffer of the tree into a pair of inverters
reached, widest, inverted = 0, 0, 0
pending = [(port_net.get("scan_en"), False)]
while pending:
    net, inverting = pending.pop()
    sinks = loads.get(net, [])
    widest = max(widest, len(sinks))
    for inst, pin in sinks:
        if pin == "SCE" and inverting:
            inverted += 1
        elif pin == "SCE":
            reached += 1
        elif is_buffer(inst):
            pending.append((net_of.get((inst, "X")), inverting))
        elif is_inverter(inst):
            pending.append((net_of.get((inst, "Y")), not inverting))
check(reached == len(flops) and inverted == 0 and widest <= 8,
      f"scan_en reaches {reached} of {len(flops)} scan enables ({inverted} inverted), widest net {widest}")

print(f"fpcheck: {len(failures)} failures")
sys.exit(1 if failures else 0)
