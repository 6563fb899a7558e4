#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one top cell."""

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Above this many differing shapes on a layer its XOR runs over the whole layer in tiles
WINDOWED_XOR_LIMIT = 20000


class InputError(Exception):
    pass


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer names in {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    if not names:
        raise InputError(f"no named layers in {path}")
    return names


def read_gds(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"cannot read {path}: no such readable file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def find_top(layout, path, name):
    if name is None:
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), give --top")
        name = tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise InputError(f"{path} has no cell {name}")
    return cell


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# Shape counts of every cell as if flat, and its instances by child cell
def hierarchy_counts(layout, top):
    keys = layer_keys(layout)
    flat = {}
    children = {}
    for index in top.called_cells() + [top.cell_index()]:
        flat[index] = None
    for index in layout.each_cell_bottom_up():
        if index not in flat:
            continue
        cell = layout.cell(index)
        counts = defaultdict(int)
        for key, layer in keys.items():
            size = cell.shapes(layer).size()
            if size:
                counts[key] = size
        placed = defaultdict(int)
        for instance in cell.each_inst():
            placed[instance.cell_index] += instance.size()
        for child, number in placed.items():
            for key, size in flat[child].items():
                counts[key] += size * number
        flat[index] = counts
        children[index] = placed
    return flat, children


class Differences:
    """Per-cell differences that LayoutDiff reports, kept by cell name."""

    def __init__(self):
        self.shapes = defaultdict(lambda: defaultdict(lambda: [0, 0]))
        self.boxes = defaultdict(lambda: defaultdict(lambda: ([], [])))
        self.instances = defaultdict(lambda: ([], []))
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(shape, property_id):
            self.shapes[self.cell][self.layer][side] += 1
            box = shape.bbox()
            if not box.empty():
                self.boxes[self.cell][self.layer][side].append(box)
        return record

    def instance(self, side):
        def record(instance, property_id):
            self.instances[self.cell][side].append(instance.dup())
        return record

    def attach(self, diff):
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        for side, suffix in ((0, "a"), (1, "b")):
            for kind in ("polygon", "box", "path", "text"):
                getattr(diff, f"on_{kind}_in_{suffix}_only")(self.shape(side))
            getattr(diff, f"on_instance_in_{suffix}_only")(self.instance(side))


# Placements of a cell in the top's frame, through every path of one file
def placements(layout, top_index, index, memo):
    if index in memo:
        return memo[index]
    if index == top_index:
        result = [db.ICplxTrans()]
    else:
        result = []
        for parent in layout.cell(index).each_parent_inst():
            parent_index = parent.parent_cell_index()
            above = placements(layout, top_index, parent_index, memo)
            if not above:
                continue
            for element in parent.child_inst().cell_inst.each_cplx_trans():
                result.extend(outer * element for outer in above)
    memo[index] = result
    return result


# XOR inside windows around the differing shapes, outside which both files are equal
def windowed_xor(layouts, tops, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box)
    window.merge()
    regions = []
    for layout, top in zip(layouts, tops):
        shapes = db.RecursiveShapeIterator(layout, top, layout.find_layer(*key), window, False)
        regions.append(db.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area()


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, column, row, tile, area, dbu, clip):
        self.total += area


def tiled_xor(layouts, tops, key, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    processor.tile_size(200, 200)
    for name, layout, top in zip("ab", layouts, tops):
        processor.input(name, layout, top.cell_index(), db.LayerInfo(*key))
    total = AreaSum()
    processor.output("area", total)
    processor.queue("_output(area, (a ^ b).area(_tile.bbox))")
    processor.execute("GDS layer XOR")
    return total.total


def xor_areas(layouts, tops, differences, shared, flat, differing, threads):
    windowed = {key for key, count in differing.items() if 0 < count <= WINDOWED_XOR_LIMIT}
    boxes = defaultdict(list)
    memos = ({}, {})
    for name, times in shared.items():
        instances = differences.instances.get(name, ([], []))
        if not times or (name not in differences.boxes and not instances[0] and not instances[1]):
            continue
        for side, layout in enumerate(layouts):
            if layout.cell(name) is None:
                continue
            frames = placements(layout, tops[side].cell_index(), layout.cell(name).cell_index(), memos[side])
            for key, sides in differences.boxes.get(name, {}).items():
                if key in windowed:
                    boxes[key].extend(box.transformed(frame) for box in sides[side] for frame in frames)
            for instance in instances[side]:
                for key in windowed & set(flat[side][instance.cell_index]):
                    box = instance.bbox(layout, layout.find_layer(*key))
                    if not box.empty():
                        boxes[key].extend(box.transformed(frame) for frame in frames)

    areas = {}
    for key, count in differing.items():
        if key in windowed:
            areas[key] = windowed_xor(layouts, tops, key, boxes[key]) if boxes[key] else 0
        elif count:
            areas[key] = tiled_xor(layouts, tops, key, threads)
    return areas


def compare(paths, top_name, names, flat_mode, with_xor, threads):
    layouts = [read_gds(path) for path in paths]
    tops = [find_top(layout, path, top_name) for layout, path in zip(layouts, paths)]
    if tops[0].name != tops[1].name:
        raise InputError(f"top cells differ: {tops[0].name} in {paths[0]}, {tops[1].name} in {paths[1]}")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-9:
        raise InputError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    dbu = layouts[0].dbu

    all_keys = sorted(set(layer_keys(layouts[0])) | set(layer_keys(layouts[1])))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in all_keys if (layer, datatype) not in names]
    if unnamed:
        raise InputError(f"no name in the kit's layer list for {', '.join(unnamed)}")

    # Give both files every layer, so that a layer of one file alone is compared shape by shape
    for layout in layouts:
        for layer, datatype in all_keys:
            layout.layer(db.LayerInfo(layer, datatype))

    if flat_mode:
        for layout, top in zip(layouts, tops):
            layout.flatten(top.cell_index(), -1, True)

    flat, children = zip(*(hierarchy_counts(layout, top) for layout, top in zip(layouts, tops)))

    differences = Differences()
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties)
    equal = diff.compare(tops[0], tops[1], flags)

    # Placements of each cell that both files share. A cell's own differences count once for each
    # of them; a placement in one file alone is already counted in full as a differing instance.
    shared = defaultdict(int)
    shared[tops[0].name] = 1
    for index in layouts[0].each_cell_top_down():
        name = layouts[0].cell_name(index)
        if not shared.get(name) or index not in children[0]:
            continue
        only_here = defaultdict(int)
        for instance in differences.instances.get(name, ([], []))[0]:
            only_here[instance.cell_index] += instance.size()
        for child, number in children[0][index].items():
            paired = number - only_here[child]
            if paired > 0:
                shared[layouts[0].cell_name(child)] += shared[name] * paired

    differing = defaultdict(int)
    differing_instances = 0
    cells = []
    for name in sorted(set(differences.shapes) | set(differences.instances)):
        times = shared.get(name, 0)
        own = sum(sum(sides) for sides in differences.shapes[name].values())
        instances = differences.instances[name]
        if not own and not instances[0] and not instances[1]:
            continue
        cells.append({"cell": name, "placed": times, "shapes": own, "instances": len(instances[0]) + len(instances[1])})
        if not times:
            continue
        for key, sides in differences.shapes[name].items():
            differing[key] += times * sum(sides)
        for side in (0, 1):
            for instance in instances[side]:
                differing_instances += times * instance.size()
                for key, size in flat[side][instance.cell_index].items():
                    differing[key] += times * size * instance.size()

    rows = []
    for key in all_keys:
        rows.append({
            "layer": key[0],
            "datatype": key[1],
            "name": names[key],
            "shapes_old": flat[0][tops[0].cell_index()].get(key, 0),
            "shapes_new": flat[1][tops[1].cell_index()].get(key, 0),
            "differing": differing.get(key, 0),
        })
    if with_xor:
        areas = xor_areas(layouts, tops, differences, shared, flat, differing, threads)
        for row in rows:
            row["xor_um2"] = round(areas.get((row["layer"], row["datatype"]), 0) * dbu * dbu, 6)

    return {
        "old": paths[0],
        "new": paths[1],
        "top": tops[0].name,
        "method": "flat" if flat_mode else "cells",
        "identical": bool(equal),
        "layers": rows,
        "differing_instances": differing_instances,
        "differing_cells": cells,
        "changed_layers": [row["name"] for row in rows if row["differing"]],
    }


def table(result):
    method = ("both tops flattened, then compared shape by shape" if result["method"] == "flat" else
              "cell by cell, cells of one name with equal content taken as equal")
    lines = [
        f"old: {result['old']}",
        f"new: {result['new']}",
        f"top: {result['top']}, compared {method}",
        "",
    ]
    with_xor = result["layers"] and "xor_um2" in result["layers"][0]
    header = f"{'layer':<8} {'name':<20} {'shapes old':>12} {'shapes new':>12} {'differing':>10}"
    if with_xor:
        header += f" {'xor um2':>12}"
    lines += [header, "-" * len(header)]
    for row in result["layers"]:
        layer = f"{row['layer']}/{row['datatype']}"
        line = (f"{layer:<8} {row['name']:<20} "
                f"{row['shapes_old']:>12} {row['shapes_new']:>12} {row['differing']:>10}")
        if with_xor:
            line += f" {row['xor_um2']:>12.4f}"
        lines.append(line)
    lines.append("")
    lines.append(f"placed instances that differ: {result['differing_instances']}")
    for cell in result["differing_cells"]:
        lines.append(f"  cell {cell['cell']} (placed {cell['placed']} times in both): "
                     f"{cell['shapes']} own shapes and {cell['instances']} instances differ")
    changed = result["changed_layers"]
    lines.append(f"layers that differ: {len(changed)} of {len(result['layers'])}"
                 + (f" ({', '.join(changed)})" if changed else ""))
    lines.append(f"compared in {result['seconds']:.1f} s")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, by default the one top cell of the old file")
    parser.add_argument("--layer-names", help="KLayout layer properties with the kit's layer names "
                        f"(default $PDK_ROOT/{KIT_LAYERS})")
    parser.add_argument("--flat", action="store_true", help="flatten both tops before comparing")
    parser.add_argument("--no-xor", action="store_true", help="leave out the XOR area")
    parser.add_argument("--threads", type=int, default=4, help="threads of a whole-layer XOR (default 4)")
    parser.add_argument("--report", help="text table to this file as well")
    parser.add_argument("--json", help="results as JSON to this file")
    args = parser.parse_args()

    start = time.time()
    try:
        names_path = args.layer_names
        if names_path is None:
            if not os.environ.get("PDK_ROOT"):
                raise InputError("PDK_ROOT is not set and no --layer-names given")
            names_path = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
        names = read_layer_names(names_path)
        result = compare([args.old, args.new], args.top, names, args.flat, not args.no_xor, args.threads)
    except InputError as error:
        print(f"gds layers: FAIL, {error}", file=sys.stderr)
        return 1
    result["layer_names"] = names_path
    result["seconds"] = round(time.time() - start, 1)

    text = table(result)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    if args.json:
        with open(args.json, "w") as output:
            json.dump(result, output, indent=2)
            output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
