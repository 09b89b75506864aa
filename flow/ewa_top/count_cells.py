#!/usr/bin/env python3
import re
import sys
from collections import Counter

# cells of a synthesized netlist by kind, with kept modules counted once for each instance
text = open(sys.argv[1]).read()
modules = dict(re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M))
instances = {name: re.findall(r"^\s*(\\?\S+)\s+\\?\S+\s*\(", body, re.M) for name, body in modules.items()}


def count(name):
    total = Counter()
    for master in instances[name]:
        if master in modules:
            total += count(master)
        elif master.startswith("sg13g2_IOPad"):
            total["pads"] += 1
        elif master.startswith("RM_IHPSG13"):
            total["memories"] += 1
        elif master == "ewa_part":
            total["partitions"] += 1
        elif master.startswith("sg13g2_"):
            total["cells"] += 1
            if re.match(r"sg13g2_s?df", master):
                total["registers"] += 1
    return total


top = count(sys.argv[2])
print(f"top: synthesis {top['cells']} cells ({top['registers']} registers), {top['pads']} pads, "
      f"{top['memories']} memories, {top['partitions']} partitions")
