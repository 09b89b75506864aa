#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

# cells that pass a chain on unchanged or inverted: input pin, output pin, inverts
PASSING = [
    (r"sg13g2_(buf|dlygate)\w*", "A", "X", False),
    (r"sg13g2_inv_\d+", "A", "Y", True),
    (r"sg13g2_IOPadIn\w*", "pad", "p2c", False),
    (r"sg13g2_IOPadOut\w*", "c2p", "pad", False),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="layout whose chains are simulated")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                    help="a hardened block on the chains and its own layout")
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", action="append", required=True, help="cells to model, from their functions")
parser.add_argument("--macro-liberty", action="append", default=[], help="cells left as empty shells")
parser.add_argument("--model", action="append", default=[], help="models of cells that Liberty leaves out")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", default="sys_clk")
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                    help="inputs held in shift; every other input is 0")
parser.add_argument("--period", type=float, default=40.0, help="shift period, ns")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--work", required=True)
args = parser.parse_args()


def give_up(message):
    print(message)
    print("FAIL")
    sys.exit(1)


# chains in the layout: from scan_in[k] through scan flops, passing cells and blocks to scan_out[k]
def trace(path, blocks):
    try:
        design = layout.read_def(path)
    except (OSError, AttributeError) as error:
        give_up(f"cannot read the layout {path}: {error}")
    components = design["components"]
    net_of = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
    # the top's ports are special pins on their bond pads
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    count = sum(1 for name in port_net if re.fullmatch(r"scan_in\[\d+\]", name))
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                drivers.setdefault(net, []).append((inst, pin))

    # A flop whose clock passes an odd number of inverters takes its bit on the falling edge, and
    # the rising-edge flop after it takes the same bit half a cycle later, so the chain shifts
    # one cycle fewer there than it has flops.
    def falling(inst):
        net, inverted = net_of.get((inst, "CLK")), False
        for _ in range(64):
            driver = None
            for cell, pin in drivers.get(net, []):
                master = components[cell]["master"]
                for pattern, entry, leaving, inverts in PASSING[:2]:
                    if re.fullmatch(pattern, master) and pin == leaving:
                        driver = (cell, entry, inverts)
            if driver is None:
                return inverted
            inverted ^= driver[2]
            net = net_of.get((driver[0], driver[1]))
        return inverted

    chains, blocks_cycles = [], {}
    for chain in range(count):
        end_net = port_net.get(f"scan_out[{chain}]")
        length, inversions, visited = 0, 0, set()
        cycles, last_falling = 0, False
        net, problem = port_net.get(f"scan_in[{chain}]"), None
        while True:
            reached, steps, pending = {}, [], [(net, 0)]
            while pending:
                current, parity = pending.pop()
                if current is None or current in reached:
                    continue
                reached[current] = parity
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        continue
                    master = components[inst]["master"]
                    if pin == "SCD":
                        steps.append((inst, 1, parity, net_of.get((inst, "Q"))))
                    elif master in blocks and pin.startswith("scan_in"):
                        index = int(re.search(r"\d+", pin).group())
                        inner_length, inner_parity, inner_cycles = blocks[master][index]
                        blocks_cycles[f"{inst}/scan_in[{index}]"] = inner_cycles
                        steps.append((f"{inst}/scan_in[{index}]", inner_length, parity + inner_parity,
                                      net_of.get((inst, f"scan_out[{index}]"))))
                    for pattern, entry, leaving, inverts in PASSING:
                        if re.fullmatch(pattern, master) and pin == entry:
                            pending.append((net_of.get((inst, leaving)), parity + int(inverts)))
            if not steps and end_net in reached:
                inversions += reached[end_net]
                break
            if len(steps) != 1 or steps[0][0] in visited or steps[0][3] is None:
                problem = f"chain {chain} forks or stops after {length} flops, at net {net}"
                break
            inst, flops, inverts, net = steps[0]
            visited.add(inst)
            length += flops
            inversions += inverts
            block = inst not in components
            this_falling = False if block else falling(inst)
            cycles += (blocks_cycles.get(inst, flops) if block else 1) - int(last_falling and not this_falling)
            last_falling = this_falling
        chains.append((length, inversions % 2, cycles) if problem is None else problem)
    return chains


blocks = {}
for entry in args.block:
    master, path = entry.split("=", 1)
    blocks[master] = trace(path, {})
chains = trace(args.layout, blocks)
for chain in [c for block in blocks.values() for c in block] + chains:
    if isinstance(chain, str):
        give_up(chain)
if not chains:
    give_up(f"no scan_in ports in {args.layout}")
for index, (length, inverted, cycles) in enumerate(chains):
    print(f"chain {index}: {length} flops in the layout, {cycles} shift cycles{', inverting' if inverted else ''}")

# cell models from Liberty functions, with empty shells for the memories
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
reads = [f"read_liberty -ignore_miss_func {lib}" for lib in args.liberty]
reads += [f"read_liberty -lib {lib}" for lib in args.macro_liberty]
writes = [f"write_verilog -noattr {work}/cells.v", f"write_verilog -noattr -blackboxes {work}/shells.v"]
result = subprocess.run(["yosys", "-q", "-p", "; ".join(reads + writes)], capture_output=True, text=True)
if result.returncode:
    give_up(f"cell models: {result.stderr.strip()[-500:]}")

# ports of the top, from its netlist
ports = None
for netlist in args.netlist:
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        give_up(f"cannot read the netlist: {error}")
    match = re.search(rf"^module {re.escape(args.top)}\b(.*?)^endmodule", text, re.S | re.M)
    if match:
        ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", match.group(1), re.M)
if not ports:
    give_up(f"no module {args.top} in {' '.join(args.netlist)}")
held = dict(entry.split("=", 1) for entry in args.hold)
connections = []
for direction, high, low, name in ports:
    if name == args.clock:
        connections.append(f".{name}(clock)")
    elif name == "scan_in":
        connections.append(f".{name}(scan_in)")
    elif name == "scan_out":
        connections.append(f".{name}(scan_out)")
    elif direction == "input":
        connections.append(f".{name}({held.get(name, chr(39) + '0')})")
missing = [name for name in ("scan_in", "scan_out", args.clock, *held) if name not in [p[3] for p in ports]]
if missing:
    give_up(f"{args.top} has no port {', '.join(missing)}")

# Each chain sees zeros long enough to flush it, a single one, then 0011 repeated, then
# zeros again. The single one fixes the measured length; the rest must follow it exactly.
longest = max(length for length, _, _ in chains)
flush = longest + 16
marker = [1] + [0] * 15
stimulus = [0] * flush + marker + [0, 0, 1, 1] * math.ceil(flush / 4) + [0] * (flush + 16)
width = len(chains)
(work / "stimulus.mem").write_text("".join(("1" if bit else "0") * width + "\n" for bit in stimulus))
half = args.period / 2
(work / "scan_tb.sv").write_text(f"""`timescale 1ns/1ps
module scan_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{len(stimulus) - 1}];

  {args.top} dut ({", ".join(connections)});

  always #{half} clock = ~clock;

  initial begin
    $readmemb("{work}/stimulus.mem", stimulus);
    for (int cycle = 0; cycle < {len(stimulus)}; cycle++) begin
      @(negedge clock);
      $display("SHIFT %b", scan_out);
      scan_in = stimulus[cycle];
    end
    $finish;
  end
endmodule
""")

# An instance that shares its name with a net is illegal Verilog, and the simulator refuses it,
# so such instances are renamed in a copy of the netlist. Names of instances change no function.
netlists = []
for index, netlist in enumerate(args.netlist):
    text = Path(netlist).read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    clashes = 0

    def rename(match):
        global clashes
        if match.group(2) in wires:
            clashes += 1
            return f"{match.group(1)}{match.group(2)}_instance ("
        return match.group(0)

    text = re.sub(r"^(\s*\w+\s+)(\S+)\s+\(", rename, text, flags=re.M)
    if clashes:
        print(f"{clashes} instances of {netlist} share a net's name and are renamed for the simulation")
    copy = work / f"netlist{index}.v"
    copy.write_text(text)
    netlists.append(str(copy))

# simulate
build = work / "obj"
shutil.rmtree(build, ignore_errors=True)
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
           "--x-assign", "unique", "--top-module", "scan_tb", "-j", str(args.threads), "--Mdir", str(build),
           "-o", "scan_tb", str(work / "scan_tb.sv"), str(work / "cells.v"), str(work / "shells.v"), *args.model, *netlists]
result = subprocess.run(command, capture_output=True, text=True)
(work / "build.log").write_text(result.stdout + result.stderr)
if result.returncode:
    give_up(f"simulation build failed, see {work / 'build.log'}")
result = subprocess.run([str(build / "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                        capture_output=True, text=True)
(work / "run.log").write_text(result.stdout + result.stderr)
samples = re.findall(r"^SHIFT ([01xz]+)$", result.stdout, re.M)
if result.returncode or len(samples) != len(stimulus):
    give_up(f"simulation ended early with {len(samples)} of {len(stimulus)} cycles, see {work / 'run.log'}")

# measure each chain and compare its output with its input, delayed
failed = False
for index, (length, inverted, cycles) in enumerate(chains):
    seen = [sample[width - 1 - index] for sample in samples]
    expected = [str(bit ^ inverted) for bit in stimulus]
    ones = [cycle for cycle in range(flush, len(seen)) if seen[cycle] == str(1 ^ inverted)]
    measured = ones[0] - flush if ones else None
    wrong = None
    if measured is not None:
        wrong = [cycle for cycle in range(flush, len(seen)) if seen[cycle] != expected[cycle - measured]]
    print(f"FIGURE scan_chain{index}_length {measured if measured is not None else 'none'}")
    if measured is None:
        print(f"chain {index}: the single one never reached scan_out[{index}]")
        failed = True
    elif measured != cycles:
        print(f"chain {index}: {measured} shifts from scan_in to scan_out, against {cycles} shift cycles "
              f"of its {length} flops in the layout")
        failed = True
    if wrong:
        print(f"chain {index}: {len(wrong)} of {len(seen) - flush} cycles differ from the pattern, "
              f"the first at cycle {wrong[0]}")
        failed = True
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
