import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name")
            source = properties.findtext("source", "").split("@")[0]
            if name and "/" in source:
                layer, datatype = source.split("/")
                names.setdefault((int(layer), int(datatype)), name)
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    cells = layout.top_cells()
    if len(cells) != 1:
        sys.exit(f"masks: {path} has {len(cells)} top cells")
    return layout, cells[0]


parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files")
parser.add_argument("base")
parser.add_argument("patched")
parser.add_argument("--layers", help="KLayout layer properties file, for the layer names")
parser.add_argument("--out", help="list file; standard output without it")
parser.add_argument("--threads", type=int, default=4)
options = parser.parse_args()

names = layer_names(options.layers)
base, base_top = load(options.base)
patched, patched_top = load(options.patched)
if abs(base.dbu - patched.dbu) > 1e-9:
    sys.exit("masks: the two files have different database units")

# Layers are first found by an exact comparison of the hierarchy, where a cell placed in one file
# only (a via, say) counts for every layer that it draws on. Each such layer is then compared by
# drawn area, so that labels and shapes split or joined differently order no mask. The
# hierarchical store keeps the standard cells unflattened.
changed = set()
differ = db.LayoutDiff()


def shape_differs(*_):
    side = differ.layer_info_a() if differ.layer_index_a() >= 0 else differ.layer_info_b()
    changed.add((side.layer, side.datatype))


def instance_differs(layout, instance):
    cell = layout.cell(instance.cell_index)
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            changed.add((info.layer, info.datatype))


for event in ("polygon", "path", "box"):
    for side in ("a", "b"):
        setattr(differ, f"on_{event}_in_{side}_only", shape_differs)
differ.on_instance_in_a_only = lambda instance, *_: instance_differs(base, instance)
differ.on_instance_in_b_only = lambda instance, *_: instance_differs(patched, instance)
differ.compare(base_top, patched_top, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

store = db.DeepShapeStore()
store.threads = options.threads
keys = sorted(changed)
total = len({(info.layer, info.datatype) for layout in (base, patched) for info in layout.layer_infos()})
rows = []
for layer, datatype in keys:
    regions = []
    for layout, top in ((base, base_top), (patched, patched_top)):
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        rows.append((names.get((layer, datatype), "-"), layer, datatype, difference.count(),
                     (regions[0] - regions[1]).count(), (regions[1] - regions[0]).count()))

lines = [f"# {options.base} against {options.patched}: {len(rows)} of {total} layers differ",
         "# name\tlayer\tdatatype\tdiffering\tbase_only\tpatched_only"]
lines += ["\t".join(str(field) for field in row) for row in rows]
text = "\n".join(lines) + "\n"
if options.out:
    with open(options.out, "w") as handle:
        handle.write(text)
sys.stdout.write(text)
