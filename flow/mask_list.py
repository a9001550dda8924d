#!/usr/bin/env python3
"""Mask list of a change: the GDS layers whose shapes differ between two layouts."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# Routing metals and their cuts; every other layer is a base layer
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def layer_names(lyp):
    """Names of the kit's layers, by layer and datatype, from its layer properties."""
    names = {}
    if lyp:
        with open(lyp) as handle:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", handle.read()):
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def cell_content(layout, cell):
    """Own shapes of a cell by layer, as regions and texts, and its instances."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted((shape.text_string, shape.text_trans.to_s()) for shape in cell.shapes(index).each()
                       if shape.is_text())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans.to_s()} {inst.size()}"
                       for inst in cell.each_inst())
    return shapes, instances


def layers_below(layout, cell, memo):
    """Every layer with shapes in a cell or below it."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def compare(before_path, after_path, top):
    """Layers that differ, each with what differs: wiring, labels, cells or placement."""
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(top) is None:
            raise ValueError(f"{path} has no cell {top}")
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        raise ValueError(f"database units differ: {before.dbu} and {after.dbu}")
    changes = {}
    names = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})
    memo_before, memo_after = {}, {}
    for name in names:
        cell_before, cell_after = before.cell(name), after.cell(name)
        if cell_before is None or cell_after is None:
            cell = cell_before or cell_after
            layout = before if cell_before else after
            for layer in layers_below(layout, cell, memo_before if cell_before else memo_after):
                changes.setdefault(layer, set()).add(f"cell {name} only in one layout")
            continue
        shapes_before, instances_before = cell_content(before, cell_before)
        shapes_after, instances_after = cell_content(after, cell_after)
        for layer in set(shapes_before) | set(shapes_after):
            region_before, texts_before = shapes_before.get(layer, (db.Region(), []))
            region_after, texts_after = shapes_after.get(layer, (db.Region(), []))
            if not (region_before ^ region_after).is_empty():
                changes.setdefault(layer, set()).add(f"shapes of {name}")
            if texts_before != texts_after:
                changes.setdefault(layer, set()).add(f"labels of {name}")
        if instances_before != instances_after:
            # A cell placed, moved or taken out changes every layer it draws
            moved = set(instances_before) ^ set(instances_after)
            for entry in moved:
                child_name = entry.split()[0]
                for layout, memo in ((before, memo_before), (after, memo_after)):
                    child = layout.cell(child_name)
                    if child is not None:
                        for layer in layers_below(layout, child, memo):
                            changes.setdefault(layer, set()).add(f"placement in {name}")
    return changes


def kind(layer):
    if layer[0] in METAL_LAYERS:
        return "metal"
    if layer[0] in VIA_LAYERS:
        return "via"
    return "base"


def report(changes, names):
    """Print the mask list; return the base layers in it."""
    print(f"{'layer':>8}  {'name':24} {'kind':6} changed by")
    for layer in sorted(changes):
        reasons = sorted(changes[layer])
        shown = ", ".join(reasons[:3]) + (f" and {len(reasons) - 3} more" if len(reasons) > 3 else "")
        print(f"{layer[0]:>4}/{layer[1]:<3}  {names.get(layer, '?'):24} {kind(layer):6} {shown}")
    base = [layer for layer in changes if kind(layer) == "base"]
    masks = sorted({layer[0] for layer in changes})
    print(f"mask_list: {len(changes)} layer and datatype pairs differ, on layers {' '.join(map(str, masks)) or 'none'}; "
          f"{len(base)} of them base layers")
    return base


def self_test(gds, top, names):
    """A copy of the layout with one cell moved by one site must show base layers."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    moved = None
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if child.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not child.name.startswith(("TAP", "FILL", "DECAP")):
            inst.transform(db.Trans(int(round(0.054 / layout.dbu)), 0))
            moved = child.name
            break
    if moved is None:
        print("self-test: FAIL, the layout has no standard cell to move")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "moved.gds")
        layout.write(copy)
        print(f"self-test: one {moved} moved by one site in a copy")
        base = report(compare(gds, copy, top), names)
    if base:
        print(f"self-test: PASS, the moved cell shows {len(base)} base layers")
        return 0
    print("self-test: FAIL, a moved cell shows no base layer")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start")
    parser.add_argument("after", nargs="?", help="GDS of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
    parser.add_argument("--metal-only", action="store_true", help="fail on any base layer in the list")
    parser.add_argument("--self-test", action="store_true", help="move one cell of BEFORE in a copy and compare")
    args = parser.parse_args()
    for path in [args.before, args.after, args.lyp]:
        if path and not os.path.isfile(path):
            print(f"mask_list: FAIL, {path} is missing")
            return 1
    names = layer_names(args.lyp)
    try:
        if args.self_test:
            return self_test(args.before, args.top, names)
        if not args.after:
            parser.error("give both GDS files, or --self-test")
        print(f"mask_list: comparing {args.before} with {args.after}")
        base = report(compare(args.before, args.after, args.top), names)
    except (ValueError, RuntimeError) as error:
        print(f"mask_list: FAIL, {error}")
        return 1
    if args.metal_only and base:
        print(f"mask_list: FAIL, base layers differ in a metal-only change")
        return 1
    print("mask_list: PASS" + (", no base layer differs" if args.metal_only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
