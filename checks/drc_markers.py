"""Markers of KLayout rule decks: every category with its count and its first places, each in
the frame of the cell named with it, and a failure on any marker that no option allows, or on
a report that is missing or cannot be read."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict


# the antenna deck's cumulative ratio up to each layer
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def read_report(path):
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a marker database")
    markers = defaultdict(list)
    items = root.find("items")
    if items is None:
        return markers
    for item in items:
        category = item.findtext("category", "").strip("'")
        if not category:
            raise ValueError(f"{path}: a marker without a category")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((v for v in values if re.match(r"\s*(polygon|box|edge-pair|edge)", v)), "")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape)]
        place = (min(numbers[0::2]), min(numbers[1::2])) if len(numbers) >= 2 else None
        # an antenna marker carries its ratios as properties; the cumulative one of its layer is the figure
        ratios = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
        layer = CUMULATIVE.get(category.split("_", 1)[-1])
        ratio = float(ratios[layer]) if layer in ratios else None
        cell = item.findtext("cell", "")
        markers[category].append((place, ratio, cell))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--allow", action="append", default=[], help="category counted but not failed")
    parser.add_argument("--recommended", action="store_true",
                        help="count the kit's recommended rules (a name ending in R) but do not fail them")
    parser.add_argument("--places", type=int, default=5)
    args = parser.parse_args()

    failed = 0
    for path in args.reports:
        try:
            markers = read_report(path)
        except (OSError, ET.ParseError, ValueError) as error:
            print(f"markers: {error}")
            return 1
        total = sum(len(found) for found in markers.values())
        print(f"markers: {path}: {total}")
        for category, found in sorted(markers.items()):
            recommended = args.recommended and re.search(r"R(_\w+)?$", category)
            label = "allowed" if category in args.allow else "recommended" if recommended else ""
            if not label:
                failed += len(found)
            found = sorted(found, key=lambda marker: -(marker[1] or 0))
            places = "; ".join(
                f"({place[0]:.3f}, {place[1]:.3f}) in {cell}" + (f" ratio {ratio:.1f}" if ratio is not None else "")
                for place, ratio, cell in found[: args.places] if place)
            print(f"  {category}: {len(found)}{f' ({label})' if label else ''} at {places}")
    if failed:
        print(f"markers: {failed} markers break the rules")
        return 1
    print("markers: none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
