#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the workload run, with its FIGURE lines")
parser.add_argument("--vcd", required=True, help="activity of the same run")
parser.add_argument("--power", required=True, help="command that prints POWER for CHECK_ACTIVITY")
parser.add_argument("--limit", type=float, default=15.0, help="idle over full load, percent")
parser.add_argument("--work", required=True)
parser.add_argument("--groups", action="store_true", help="also break both windows down by unit and clock tree")
args = parser.parse_args()


def give_up(message):
    print(message)
    print("FAIL")
    sys.exit(1)


for path in (args.log, args.vcd):
    if not Path(path).is_file():
        give_up(f"no file at {path}")
log = Path(args.log).read_text()
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
    give_up(f"{args.log} has no FIGURE idle_start_ns and idle_end_ns")
idle = (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))
if "spill_start_ns" in figures and "spill_end_ns" in figures:
    spill = (float(figures["spill_start_ns"]), float(figures["spill_end_ns"]))
else:
    match = re.search(r"spill from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns", log)
    if not match:
        give_up(f"{args.log} gives no spill window")
    spill = (float(match.group(1)), float(match.group(2)))
print(f"spill {spill[0]:.0f} to {spill[1]:.0f} ns, idle {idle[0]:.0f} to {idle[1]:.0f} ns")

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


# A window of the dump starts with every signal's value at its start, so that the power
# tool sees the state that the window inherits and counts only the toggles inside it.
def cut(source, target, start_ns, end_ns):
    values = {}
    started = False
    with open(source) as dump, open(target, "w") as window:
        header = []
        for line in dump:
            header.append(line)
            if "$enddefinitions" in line:
                break
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(header))
        if not match:
            raise ValueError(f"{source} has no timescale")
        tick = int(match.group(1)) * UNITS[match.group(2)]
        window.writelines(header)
        first, last = round(start_ns / tick), round(end_ns / tick)
        time = 0
        for line in dump:
            text = line.strip()
            if not text or text.startswith(("$dumpvars", "$end", "$comment", "$dumpall", "$dumpon", "$dumpoff")):
                continue
            if text.startswith("#"):
                time = int(text[1:])
                if time > last:
                    break
                if time >= first and not started:
                    window.write(f"#{first}\n$dumpvars\n")
                    window.writelines(f"{value}\n" for value in values.values())
                    window.write("$end\n")
                    started = True
                if started and time > first:
                    window.write(f"{text}\n")
                continue
            if text[0] in "bBrR":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]
            values[code] = text
            if started:
                window.write(f"{text}\n")
        if not started:
            raise ValueError(f"{source} ends before {start_ns:.0f} ns")
        if time != last:
            window.write(f"#{last}\n")


# A clock buffer that draws as much between spills as in the spill runs on a free clock.
UNITS_BY_PREFIX = (
    ("u_link_rx", "link receivers"),
    ("u_part", "partitions"),
    ("u_nco", "NCO, loop and time counter"),
    ("u_loop_filter", "NCO, loop and time counter"),
    ("u_phase_detector", "NCO, loop and time counter"),
    ("u_time_counter", "NCO, loop and time counter"),
    ("u_map_broadcast", "mapping broadcast"),
    ("u_merge", "merge, bucket buffer and framer"),
    ("u_bucket", "merge, bucket buffer and framer"),
    ("u_boundary", "merge, bucket buffer and framer"),
    ("u_framer", "merge, bucket buffer and framer"),
    ("u_out_", "output FIFO and out_phy"),
    ("u_regfile", "registers, SPI and resets"),
    ("u_spi", "registers, SPI and resets"),
    ("u_reset", "registers, SPI and resets"),
)


def clock_domain(name):
    if "lnk_clk" in name or "u_link_rx" in name:
        return "lnk_clk"
    if "out_clk" in name:
        return "out_clk"
    if "rf_ref" in name or "spi_sck_mux_clk_out" in name or "spi_sck_mux_clk_func" in name:
        return "rf_ref and spi_sck"
    if name.startswith("u_part"):
        return "sys_clk in the partitions"
    return "sys_clk in the top"


def read_instances(path):
    if not path.is_file():
        give_up(f"no instance power at {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            give_up(f"{path}:{number}: cannot read '{line}'")
        table[fields[0]] = float(fields[2])
    if not table:
        give_up(f"{path} lists no cells")
    return table


def show_groups():
    windows = {name: read_instances(work / f"{name}.instances") for name in ("spill", "idle")}
    for name, table in windows.items():
        total = sum(table.values())
        if abs(total - power[name]) > 1e-3 * power[name]:
            give_up(f"the {name} window's cells add up to {1e3 * total:.3f} mW, not {1e3 * power[name]:.3f}")
    groups = {}
    for name, idle in windows["idle"].items():
        spill = windows["spill"].get(name)
        if spill is None:
            give_up(f"{name} has no power in the spill window")
        leaf = name.rsplit("/", 1)[-1]
        if leaf.startswith(("clkbuf", "clkload")):
            running = "free" if idle >= 0.9 * spill else "gated"
            group = f"clock tree, {clock_domain(name)}, {running}"
        else:
            group = next((unit for prefix, unit in UNITS_BY_PREFIX if name.startswith(prefix)), "top, other logic")
        sums = groups.setdefault(group, [0.0, 0.0])
        sums[0] += idle
        sums[1] += spill
    print(f"{'group':48} {'idle mW':>8} {'spill mW':>9} {'idle/full':>10}")
    for group, (idle, spill) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print(f"{group:48} {1e3 * idle:8.2f} {1e3 * spill:9.2f} {100 * idle / power['spill']:9.1f}%")


work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
power = {}
for name, (start, end) in (("spill", spill), ("idle", idle)):
    window = work / f"{name}.vcd"
    try:
        cut(args.vcd, window, start, end)
    except (OSError, ValueError) as error:
        give_up(f"cannot cut the {name} window: {error}")
    instances = work / f"{name}.instances"
    instances.unlink(missing_ok=True)
    extra = {"CHECK_INSTANCES": str(instances)} if args.groups else {}
    result = subprocess.run(shlex.split(args.power), capture_output=True, text=True,
                            env={**os.environ, "CHECK_ACTIVITY": str(window), **extra})
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    match = re.search(r"^POWER stdcell (\S+) total (\S+)$", result.stdout, re.M)
    if result.returncode or not match:
        give_up(f"no power for the {name} window, see {work / (name + '.log')}")
    # every pin takes its activity from the dump, never from the tool's estimate
    annotation = re.search(r"^unannotated\s+(\d+)$", result.stdout, re.M)
    if not annotation:
        give_up(f"no activity annotation count for the {name} window, see {work / (name + '.log')}")
    if int(annotation.group(1)):
        give_up(f"{annotation.group(1)} pins have no activity from the dump in the {name} window")
    power[name] = float(match.group(1))
    print(f"{name}: standard cells {1e3 * power[name]:.3f} mW")

if power["spill"] <= 0.0:
    give_up("full-load power is zero")
ratio = 100.0 * power["idle"] / power["spill"]
if args.groups:
    show_groups()
print(f"FIGURE idle_power_pct {ratio:.1f}")
if ratio > args.limit:
    print(f"idle power is {ratio:.1f}% of full load, over {args.limit:.0f}%")
    print("FAIL")
    sys.exit(1)
print("PASS")
