#!/usr/bin/env python3
"""Layers and instances of the top cell that differ between two GDS files, and where.

Every other cell must be equal in both, or the comparison fails.
"""

import argparse
import sys

import klayout.db as db


def top_cell(layout, path):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return tops[0]


def instances(layout, cell):
    result = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        key = (name, str(inst.cplx_trans), inst.na, inst.nb)
        result[key] = result.get(key, 0) + 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--boxes", help="file to write each differing shape's box to, in um")
    args = parser.parse_args()
    try:
        layouts = []
        for path in (args.released, args.changed):
            layout = db.Layout()
            layout.read(path)
            layouts.append((layout, top_cell(layout, path)))
    except (RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    (old_layout, old_top), (new_layout, new_top) = layouts
    if old_top.name != new_top.name or old_layout.dbu != new_layout.dbu:
        print("FAIL the two files have other top cells or units")
        return 1
    boxes = []
    changed_layers = []
    layer_keys = {(info.layer, info.datatype) for info in old_layout.layer_infos()}
    layer_keys |= {(info.layer, info.datatype) for info in new_layout.layer_infos()}
    for layer, datatype in sorted(layer_keys):
        old_index = old_layout.find_layer(layer, datatype)
        new_index = new_layout.find_layer(layer, datatype)
        old_region = db.Region(old_top.shapes(old_index)) if old_index is not None else db.Region()
        new_region = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
        removed = old_region - new_region
        added = new_region - old_region
        if removed.is_empty() and added.is_empty():
            continue
        changed_layers.append(f"{layer}/{datatype}")
        print(f"layer {layer}/{datatype}: {removed.count()} pieces removed, {added.count()} added")
        for polygon in list(removed.each()) + list(added.each()):
            box = polygon.bbox()
            boxes.append((f"{layer}/{datatype}", box.left * old_layout.dbu, box.bottom * old_layout.dbu,
                          box.right * old_layout.dbu, box.top * old_layout.dbu))
    old_insts, new_insts = instances(old_layout, old_top), instances(new_layout, new_top)
    changed_cells = {}
    for key in set(old_insts) | set(new_insts):
        delta = new_insts.get(key, 0) - old_insts.get(key, 0)
        if delta:
            name = key[0]
            plus, minus = changed_cells.get(name, (0, 0))
            changed_cells[name] = (plus + max(delta, 0), minus + max(-delta, 0))
            trans = db.CplxTrans.from_s(key[1]) if hasattr(db.CplxTrans, "from_s") else None
            if trans is not None:
                point = trans.disp
                boxes.append((f"cell {name}", point.x * old_layout.dbu, point.y * old_layout.dbu,
                              point.x * old_layout.dbu, point.y * old_layout.dbu))
    for name, (plus, minus) in sorted(changed_cells.items()):
        print(f"instances of {name}: {plus} added, {minus} removed")

    # Every other cell must be the same, shape for shape and instance for instance
    old_names = {cell.name for cell in old_layout.each_cell()} - {old_top.name}
    new_names = {cell.name for cell in new_layout.each_cell()} - {new_top.name}
    other = []
    for name in sorted(old_names ^ new_names):
        other.append(f"{name} only in {'the released' if name in old_names else 'the changed'} file")
    for name in sorted(old_names & new_names):
        old_cell, new_cell = old_layout.cell(name), new_layout.cell(name)
        if instances(old_layout, old_cell) != instances(new_layout, new_cell):
            other.append(f"{name}: instances differ")
            continue
        for layer, datatype in sorted(layer_keys):
            old_index = old_layout.find_layer(layer, datatype)
            new_index = new_layout.find_layer(layer, datatype)
            old_region = db.Region(old_cell.shapes(old_index)) if old_index is not None else db.Region()
            new_region = db.Region(new_cell.shapes(new_index)) if new_index is not None else db.Region()
            if not (old_region ^ new_region).is_empty():
                other.append(f"{name}: layer {layer}/{datatype} differs")
                break
    for line in other:
        print(f"FAIL cell {line}")
    print(f"other cells: {len(old_names & new_names)} compared, {len(other)} differ")
    if args.boxes:
        with open(args.boxes, "w") as out:
            for entry in boxes:
                out.write("%s %.3f %.3f %.3f %.3f\n" % entry)
    print(f"top cell {old_top.name}: {len(changed_layers)} layers and {len(changed_cells)} instanced cells differ")
    return 1 if other else 0


if __name__ == "__main__":
    sys.exit(main())
