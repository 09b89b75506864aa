#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The top's netlist keeps names such as \u_link_rx0/u_frame.window[3], which the power
# tool's dump reader splits at the slash, so the cells under those names got no activity
# from the simulation and were given estimated toggle rates instead. Copies of the netlist
# and its parasitics with the slash turned into an underscore keep every name in one piece.

parser = argparse.ArgumentParser()
parser.add_argument("--verilog", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True, help="folder for layout/final.v and parasitics/NAME.spef")
args = parser.parse_args()


def give_up(message):
    print(message)
    print("FAIL")
    sys.exit(1)


out = Path(args.out)
(out / "layout").mkdir(parents=True, exist_ok=True)
(out / "parasitics").mkdir(parents=True, exist_ok=True)

try:
    netlist = Path(args.verilog).read_text()
    parasitics = Path(args.spef).read_text()
except OSError as error:
    give_up(f"cannot read the layout: {error}")

# netlist: escaped identifiers only
escaped = set(re.findall(r"\\(\S+)", netlist))
renamed = {name: name.replace("/", "_") for name in escaped if "/" in name}
clashes = set(renamed.values()) & (escaped - set(renamed))
if clashes:
    give_up(f"renaming would merge names, e.g. {sorted(clashes)[0]}")
netlist = re.sub(r"\\(\S+)", lambda match: "\\" + match.group(1).replace("/", "_"), netlist)
(out / "layout" / "final.v").write_text(netlist)

# parasitics: names after the header, with a divider other than the slash
divider = re.search(r"^\*DIVIDER (\S)", parasitics, re.M)
if not divider:
    give_up(f"{args.spef} has no *DIVIDER line")
if divider.group(1) == "/":
    give_up(f"{args.spef} divides its hierarchy with '/', so its names can't be told apart")
body = re.search(r"^\*(NAME_MAP|PORTS|D_NET)", parasitics, re.M)
if not body:
    give_up(f"{args.spef} has no name map and no nets")
head, tail = parasitics[:body.start()], parasitics[body.start():]
(out / "parasitics" / Path(args.spef).name).write_text(head + tail.replace("/", "_"))

print(f"names: {len(renamed)} netlist names with a slash renamed")
