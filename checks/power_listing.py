#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("work", help="folder of a check-idle-power run, with idle.instances and spill.instances")
parser.add_argument("--count", type=int, default=30)
parser.add_argument("--partition", default="u_part0")
args = parser.parse_args()


def give_up(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def read(path):
    if not path.is_file():
        give_up(f"no instance power at {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            give_up(f"{path}:{number}: cannot read '{line}'")
        table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not table:
        give_up(f"{path} lists no cells")
    return table


def unit(name):
    leaf = name.split("/", 1)[1] if name.startswith("u_part") else name
    if leaf.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if "." in leaf:
        return leaf.split(".")[0].lstrip("\\")
    return "partition" if name.startswith("u_part") else "top"


def show(title, names):
    print(title)
    print(f"{'cell':58} {'unit':24} {'master':18} {'MHz':>7} {'idle uW':>8} {'spill uW':>9}")
    for name in sorted(names, key=lambda name: -idle[name][1])[:args.count]:
        master, power, toggles = idle[name]
        print(f"{name[:58]:58} {unit(name)[:24]:24} {master:18} {toggles / 2e6:7.2f} "
              f"{1e6 * power:8.2f} {1e6 * spill[name][1]:9.2f}")
    print()


work = Path(args.work)
idle = read(work / "idle.instances")
spill = read(work / "spill.instances")
missing = set(idle) ^ set(spill)
if missing:
    give_up(f"{len(missing)} cells are listed in one window only, e.g. {sorted(missing)[0]}")
prefix = args.partition + "/"
inside = [name for name in idle if name.startswith(prefix)]
if not inside:
    give_up(f"no cell under {args.partition}")

# toggle rate given as output transitions a second over two, i.e. in cycles a second
show(f"partition {args.partition}, idle window", inside)
show("top, idle window", [name for name in idle if not name.startswith("u_part")])

# by unit, clock tree apart
for scope, names in ((args.partition, inside), ("top", [n for n in idle if not n.startswith("u_part")])):
    sums = {}
    for name in names:
        key = unit(name)
        # a clock buffer that draws as much between spills is on a free clock; other cells that
        # do so toggle without traffic
        steady = idle[name][1] >= 0.9 * spill[name][1]
        if key == "clock tree":
            kind = "free" if steady else "gated"
        else:
            kind = "steady" if steady else "busy in spills"
        entry = sums.setdefault((key, kind), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += idle[name][1]
        entry[2] += spill[name][1]
    print(f"{scope}, by unit")
    print(f"{'unit':40} {'cells':>6} {'idle mW':>8} {'spill mW':>9}")
    for (key, kind), (count, power, full) in sorted(sums.items(), key=lambda item: -item[1][1])[:args.count]:
        print(f"{(key + ', ' + kind)[:40]:40} {count:6} {1e3 * power:8.3f} {1e3 * full:9.3f}")
    print()
