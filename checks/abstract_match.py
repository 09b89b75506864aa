#!/usr/bin/env python3
"""Compare a routed partition's LEF with the abstract that the top was laid out against."""
import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT\s+[-\d.\s]+;\s*)+)", body)
        if not shapes:
            sys.exit(f"abstract: pin {name} of {path} has no shape")
        pins[name] = sorted((layer, tuple(round(float(v), 3) for v in re.findall(r"[-\d.]+", rects)))
                            for layer, rects in shapes)
    if not pins:
        sys.exit(f"abstract: no pin in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("--abstract", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

frozen_size, frozen_pins = read_abstract(args.abstract)
size, pins = read_abstract(args.lef)
faults = []
if size != frozen_size:
    faults.append(f"outline {size[0]} x {size[1]} um, the abstract's {frozen_size[0]} x {frozen_size[1]} um")
for name in sorted(set(frozen_pins) | set(pins)):
    if name not in pins:
        faults.append(f"pin {name} is missing")
    elif name not in frozen_pins:
        faults.append(f"pin {name} is not in the abstract")
    elif pins[name] != frozen_pins[name]:
        faults.append(f"pin {name} lies at {pins[name]}, the abstract's at {frozen_pins[name]}")
print(f"outline {size[0]} x {size[1]} um, {len(pins)} pins against {len(frozen_pins)} in the abstract")
for fault in faults[:20]:
    print(fault)
if faults:
    print(f"{len(faults)} differences")
    print("FAIL")
    sys.exit(1)
print("PASS")
