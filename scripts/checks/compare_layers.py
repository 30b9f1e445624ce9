#!/usr/bin/env python3
"""Compare two GDS files of one level layer by layer: compare_layers.py BEFORE AFTER. Every layer other than the
metals and vias from M1 up must be identical."""
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
UPPER = re.compile(r"(M[1-9]|V[1-9])$")


# names from the layer properties, and from the LEF/DEF map of the technology for layers left unnamed there
def read_layer_map(folder):
    names = {}
    for node in ElementTree.parse(os.path.join(folder, "asap7.lyp")).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", node.findtext("source") or "")
        words = (node.findtext("name") or "").split()
        if source and len(words) > 3:
            names[(int(source[1]), int(source[2]))] = " ".join(words[3:])
    if not names:
        raise ValueError(f"{folder}/asap7.lyp: no layer")
    lefdef = ElementTree.parse(os.path.join(folder, "asap7.lyt")).findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout


def placements(layout):
    count = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for inst in layout.cell(index).each_inst():
                count[inst.cell_index] += count[index] * inst.cell_inst.size()
    return {layout.cell(index).name: number for index, number in count.items() if number}


def instances(cell):
    return collections.Counter((inst.cell.name, str(inst.cell_inst).split(" ", 1)[1]) for inst in cell.each_inst())


def texts(shapes):
    return collections.Counter((text.string, str(text.trans)) for text in shapes.each())


def own(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), collections.Counter()
    shapes = cell.shapes(index)
    return db.Region(shapes), texts(db.Texts(shapes))


def below(layout, cell, key, area):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, cell, index, area, False)
    iterator.min_depth = 1
    return db.Region(iterator) & area, texts(db.Texts(iterator))


def changes(first, second):
    (region_a, texts_a), (region_b, texts_b) = first, second
    labels = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return (region_a ^ region_b).count() + labels


def compare(before_path, after_path, layer_map):
    notes, failures = [], []
    before, after = read(before_path), read(after_path)
    top = before.top_cell().name
    if after.top_cell().name != top:
        failures.append(f"top cells differ ({top}, {after.top_cell().name})")
    if abs(before.dbu - after.dbu) > 1e-12:
        failures.append(f"database units differ ({before.dbu}, {after.dbu})")
    if failures:
        return top, {}, notes, failures

    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    weight_before, weight_after = placements(before), placements(after)
    names = sorted(set(weight_before) | set(weight_after))
    changed = collections.Counter()
    moved = []
    for name in names:
        cell_a, cell_b = before.cell(name), after.cell(name)
        if cell_a is None or cell_b is None:
            notes.append(f"cell {name} only in {'after' if cell_a is None else 'before'}")
            continue
        weight = max(weight_before.get(name, 0), weight_after.get(name, 0))
        own_changes = collections.Counter()
        for key in keys:
            own_changes[key] = changes(own(before, cell_a, key), own(after, cell_b, key))
        if +own_changes:
            notes.append(f"cell {name} ({weight} placed): own shapes differ on "
                         + ", ".join(f"{layer_map.get(k, 'unmapped')} {n}" for k, n in sorted((+own_changes).items())))
        changed.update({key: number * weight for key, number in own_changes.items()})

        set_a, set_b = instances(cell_a), instances(cell_b)
        removed, added = set_a - set_b, set_b - set_a
        if not removed and not added:
            continue
        area = db.Region()
        for inst in cell_a.each_inst():
            if (inst.cell.name, str(inst.cell_inst).split(" ", 1)[1]) in removed:
                area.insert(inst.bbox())
        for inst in cell_b.each_inst():
            if (inst.cell.name, str(inst.cell_inst).split(" ", 1)[1]) in added:
                area.insert(inst.bbox())
        area.merge()
        notes.append(f"cell {name} ({weight} placed): instances only before {sum(removed.values())}, only after"
                     f" {sum(added.values())}, compared flat in {area.count()} areas")
        moved += [f"{child} {place}" for child, place in list(removed)[:3]
                  if not child.startswith("VIA") and after.cell(child) is not None]
        for key in keys:
            changed[key] += changes(below(before, cell_a, key, area), below(after, cell_b, key, area)) * weight
    if moved:
        notes.append("cell instances only before, the first few: " + "; ".join(moved))

    for key in keys:
        label = layer_map.get(key)
        if changed[key] and not (label and UPPER.match(label.split()[0])):
            failures.append(f"{label or 'layer not in the kit map'} {key[0]}/{key[1]} has {changed[key]} changed shapes")
    return top, {key: changed[key] for key in keys}, notes, failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_layers.py BEFORE AFTER")
    before, after = sys.argv[1:]
    start = time.time()
    try:
        layer_map = read_layer_map(KLAYOUT_DIR)
        top, changed, notes, failures = compare(before, after, layer_map)
    except Exception as error:
        print(f"LAYERS FAIL: cannot compare {before} and {after}: {error}")
        sys.exit(1)

    print(f"before {before}")
    print(f"after  {after}")
    print(f"top cell {top}, layer names from {KLAYOUT_DIR}/asap7.lyp and asap7.lyt")
    print("compared: each cell with its namesake, by its own shapes (XOR on every layer) and its instances (child and"
          " placement); where instances differ, both layouts flat within the extents of those instances")
    print("counted: polygons of the XOR and labels on one side only, once for every placement of the cell in the top cell")
    for note in notes:
        print(note)
    print(f"{'layer':8} {'name':22} {'class':6} {'changed':>9}")
    base = [key for key in changed if not UPPER.match(layer_map.get(key, "-").split()[0])]
    upper = [key for key in changed if key not in base]
    for key in base + sorted(upper, key=lambda k: (layer_map[k][0], int(layer_map[k][1]), k[1])):
        kind = "upper" if key in upper else "base"
        print(f"{key[0]:>3}/{key[1]:<4} {layer_map.get(key, 'not in the kit map'):22} {kind:6} {changed[key]:>9}")
    metals = collections.Counter()
    for key in changed:
        layer = layer_map.get(key, "-").split()[0]
        if re.match(r"[MV]\d$", layer):
            metals[layer] += changed[key]
    summary = ", ".join(f"{layer} {metals[layer]}" for layer in sorted(metals, key=lambda n: (n[0], int(n[1:]))))
    print(f"changed shapes by metal and via layer: {summary}")
    print(f"time {time.time() - start:.1f} s")
    if failures:
        print(f"LAYERS FAIL {top}: " + "; ".join(failures))
        sys.exit(1)
    print(f"LAYERS PASS {top}: {len(base)} base layers identical")


if __name__ == "__main__":
    main()
