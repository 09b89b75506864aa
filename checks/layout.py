import re
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\s+\( (\S+) (\S+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS")):
        match = re.match(r"(\S+) \+ NET (\S+)", entry.strip().lstrip("- "))
        if match:
            pins[match.group(1)] = {"net": match.group(2), "special": "+ SPECIAL" in entry}

    # signal nets of special pins, such as the top's ports on their bond pads, stand among the
    # special nets
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for entry in section(text, name).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match and match.group(1) not in nets:
                head = entry.split("+ ROUTED")[0]
                nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, lines, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units, "count": int(count),
                     "lines": int(lines), "step_x": int(step_x) / units, "step_y": int(step_y) / units})

    blockages = []
    for match in re.finditer(r"- PLACEMENT((?:\s+\+ \w+(?: \S+)?)*)\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section(text, "BLOCKAGES")):
        kind = match.group(1)
        box = tuple(float(v) / units for v in match.groups()[1:])
        blockages.append({"box": box, "soft": "SOFT" in kind, "partial": "PARTIAL" in kind})

    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "rows": rows, "blockages": blockages}


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INOUT",
                                      "use": use.group(1) if use else "SIGNAL"}
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
            masters.setdefault("site " + match.group(1), {"width": float(size.group(1)),
                                                           "height": float(size.group(2)), "class": "SITE"})
    return masters


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def union_area(boxes):
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, outline):
    return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
