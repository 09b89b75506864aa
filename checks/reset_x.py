#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--rtl", action="append", required=True, help="sources, the top's file among them")
parser.add_argument("--library", action="append", default=[], help="cell and memory models")
parser.add_argument("--package", default="", help="package that the top's port widths use")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD_NS")
parser.add_argument("--reset", default="rst_n", help="active-low reset port")
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="inputs not held at 0")
parser.add_argument("--output", action="append", required=True, metavar="PATTERN", help="control outputs")
parser.add_argument("--reset-cycles", type=int, default=8, help="of the slowest clock")
parser.add_argument("--settle-cycles", type=int, default=8, help="of the slowest clock, after the release")
parser.add_argument("--check-cycles", type=int, default=16, help="of the slowest clock")
parser.add_argument("--run", required=True, help="simulator command, with {top} and {files}")
parser.add_argument("--work", required=True)
args = parser.parse_args()


def give_up(message):
    print(message)
    print("FAIL")
    sys.exit(1)


# ports of the top, from its ANSI header
header = None
for path in args.rtl:
    try:
        text = Path(path).read_text()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    match = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)\);", text, re.S | re.M)
    if match:
        header = re.sub(r"//[^\n]*", "", match.group(1))
if header is None:
    give_up(f"no module {args.top} in the sources")
ports = re.findall(r"\b(input|output|inout)\s+(?:wire|logic|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header)
names = [name for _, _, name in ports]

clocks = dict(entry.split("=", 1) for entry in args.clock)
held = dict(entry.split("=", 1) for entry in args.hold)
unknown = [name for name in [*clocks, *held, args.reset] if name not in names]
if unknown:
    give_up(f"{args.top} has no port {', '.join(unknown)}")
checked = [(width, name) for direction, width, name in ports
           if direction == "output" and any(fnmatch.fnmatchcase(name, p) for p in args.output)]
if not checked:
    give_up(f"no output of {args.top} matches {' '.join(args.output)}")

slowest = max(float(period) for period in clocks.values())
release = args.reset_cycles * slowest
start = release + args.settle_cycles * slowest
end = start + args.check_cycles * slowest
fastest = min(float(period) for period in clocks.values())

lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
if args.package:
    lines.append(f"  import {args.package}::*;")
for direction, width, name in ports:
    lines.append(f"  logic {width + ' ' if width else ''}{name};")
lines.append(f"  {args.top} dut (.*);")
lines.append(f"  int unknown [{len(checked)}];")

# every clock toggles from the start, each from its own phase
for name, period in clocks.items():
    lines.append(f"  initial {name} = '0;")
    lines.append(f"  always #({float(period) / 2}) {name} = ~{name};")

lines.append("  initial begin")
for direction, width, name in ports:
    if direction == "input" and name not in clocks and name != args.reset:
        lines.append(f"    {name} = {held.get(name, chr(39) + '0')};")
lines.append(f"    {args.reset} = 1'b0;")
lines.append(f"    #({fastest / 8});")
for width, name in checked:
    lines.append(f"    if ($isunknown({name})) $display(\"START {name}\");")
lines.append(f"    #({release - fastest / 8}) {args.reset} = 1'b1;")
lines.append(f"    #({start - release});")
lines.append(f"    while ($realtime < {end}) begin")
lines.append(f"      #({fastest / 4});")
for index, (width, name) in enumerate(checked):
    lines.append(f"      if ($isunknown({name})) begin")
    lines.append(f"        if (unknown[{index}] == 0) $display(\"UNKNOWN {name} %b at %0t\", {name}, $time);")
    lines.append(f"        unknown[{index}]++;")
    lines.append("      end")
lines.append("    end")
for index, (width, name) in enumerate(checked):
    lines.append(f"    $display(\"SAMPLES {name} %0d\", unknown[{index}]);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
(work / "reset_x_tb.sv").write_text("\n".join(lines) + "\n")
files = [f"-v {path}" for path in args.library] + [*args.rtl, str(work / "reset_x_tb.sv")]
(work / "files.f").write_text("".join(f"{entry}\n" for entry in files))
command = args.run.format(top="reset_x_tb", files=str(work / "files.f"))
result = subprocess.run(shlex.split(command), capture_output=True, text=True)
log = result.stdout + result.stderr
(work / "run.log").write_text(log)

samples = {name: int(count) for name, count in re.findall(r"^SAMPLES (\w+) (\d+)$", log, re.M)}
if result.returncode or len(samples) != len(checked):
    print("\n".join(log.strip().splitlines()[-10:]))
    give_up(f"the simulation did not finish, see {work / 'run.log'}")

start_unknown = re.findall(r"^START (\w+)$", log, re.M)
print(f"unknown before the first clock edge: {' '.join(start_unknown) or 'none'}")
for line in re.findall(r"^UNKNOWN .*$", log, re.M):
    print(line)
print(f"{len(checked)} outputs checked from {start:.0f} to {end:.0f} ns, reset released at {release:.0f} ns")
bad = [name for name, count in samples.items() if count]
print(f"FIGURE reset_unknown_outputs {len(bad)}")
print("FAIL" if bad else "PASS")
sys.exit(1 if bad else 0)
