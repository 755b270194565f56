#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as kdb

# LAYER KINDS
# Base layers follow sign-off's frozen base_layers, which keeps the same cells
# in the same places, fill included. Every shape that a placed cell draws
# must stay, on any layer, and so must every shape on the layers that only
# cells and the floorplan draw (wells to V0, implants, outlines, die area).
# M1 is base too, but the router lands each V1 via on an M1 pin with an
# enclosure that may stand out of the pin, so M1 shapes outside the cells may
# change with the routing. The routing layers are M2 to M9 and V1 to V9, by
# GDS layer number and every datatype.
ROUTING_METALS = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
ROUTING_VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LANDING_LAYER = 19

LAYER_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")


class MaskError(Exception):
    pass


def read_layer_names(path):
    if not path.is_file():
        raise MaskError(f"missing layer map {path}")
    text = path.read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block, re.S)
        source = re.search(r"<source>(.*?)</source>", block, re.S)
        if not name or not source:
            continue
        numbers = SOURCE.match(source.group(1))
        label = LAYER_NAME.match(name.group(1))
        if numbers and label:
            names[(int(numbers.group(1)), int(numbers.group(2)))] = ".".join(label.group(1).split())
    if not names:
        raise MaskError(f"no layer names in {path}")
    return names


def read_layout(path):
    if not path.is_file():
        raise MaskError(f"missing {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f"cannot read {path} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_index(layout, number, datatype):
    info = kdb.LayerInfo(number, datatype)
    index = layout.find_layer(info)
    return layout.layer(info) if index is None else index


# KLayout names the vias of a DEF read VIA_ and its metal fill _DEF_FILL.
# Every other cell below the top is a placed cell from the kit.
def placed_cells(layout, top):
    return [cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")
            and not cell.name.endswith("_DEF_FILL")]


def flat_texts(top, index):
    texts = set()
    for text in kdb.Texts(top.begin_shapes_rec(index)).each():
        texts.add((text.string, text.x, text.y))
    return texts


# Both layouts are read tile by tile in threads. Polygons that a tile border
# cuts are joined again by the merge before they are counted.
def xor_polygons(tops, indexes, dbu, tile_um, threads, cells=None):
    result = kdb.Region()
    processor = kdb.TilingProcessor()
    for name, top, index in zip(("a", "b"), tops, indexes):
        iterator = top.begin_shapes_rec(index)
        if cells is not None:
            iterator.unselect_all_cells()
            iterator.select_cells(cells[name])
        processor.input(name, iterator)
    processor.output("o", result)
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("mask XOR")
    result.merge()
    return result.count()


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two layouts, flattened from the top cell.")
    parser.add_argument("--release", type=Path, required=True, help="released GDS")
    parser.add_argument("--change", type=Path, required=True, help="GDS of the metal change")
    parser.add_argument("--layer-map", type=Path, required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    args = parser.parse_args()

    args.report.unlink(missing_ok=True)
    start = time.time()
    try:
        names = read_layer_names(args.layer_map)
        release, release_top = read_layout(args.release)
        change, change_top = read_layout(args.change)
    except MaskError as error:
        print(f"mask_list: {error}")
        return 2
    if release_top.name != change_top.name:
        print(f"mask_list: top cells {release_top.name} and {change_top.name} differ")
        return 2
    if abs(release.dbu - change.dbu) > 1e-12:
        print(f"mask_list: database units {release.dbu} and {change.dbu} differ")
        return 2

    numbers = sorted({(info.layer, info.datatype) for layout in (release, change)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # LAYERS
    cells = {"a": placed_cells(release, release_top), "b": placed_cells(change, change_top)}
    rows, changed, base_changed = [], [], []
    for number, datatype in numbers:
        routing = ROUTING_METALS.get(number) or ROUTING_VIAS.get(number)
        kind = "routing" if routing else "landing" if number == LANDING_LAYER else "base"
        name = names.get((number, datatype), "-")
        indexes = (layer_index(release, number, datatype), layer_index(change, number, datatype))
        tops = (release_top, change_top)
        counts = [kdb.Region(top.begin_shapes_rec(index)).count() + kdb.Texts(top.begin_shapes_rec(index)).count()
                  for top, index in zip(tops, indexes)]
        differing = xor_polygons(tops, indexes, release.dbu, args.tile, args.threads)
        texts = [flat_texts(top, index) for top, index in zip(tops, indexes)]
        differing += len(texts[0] ^ texts[1])
        in_cells = "-"
        if differing:
            in_cells = xor_polygons(tops, indexes, release.dbu, args.tile, args.threads, cells)
        layer = f"{number}/{datatype}"
        rows.append((layer, name, counts[0], counts[1], differing, in_cells, kind))
        if differing:
            changed.append(f"{layer} {name}")
            if kind == "base":
                base_changed.append(f"{layer} {name}, {differing} differing")
            elif in_cells:
                base_changed.append(f"{layer} {name}, {in_cells} differing in the placed cells")
        print(f"mask_list: {layer} {name} {counts[0]} {counts[1]} {differing} {in_cells} {kind}", flush=True)

    # REPORT
    width = max(len(row[1]) for row in rows)
    lines = [f"# Masks of {args.change} against {args.release}, flattened from {release_top.name}",
             "# Differing counts the polygons of the XOR of the merged layers, and the texts in one layout only.",
             "# In cells counts the same for the shapes of the placed cells alone, where the layer differs.",
             "# Base layers must not differ. On the landing layer (M1) and the routing layers (M2 to M9,",
             "# V1 to V9) only shapes outside the placed cells may differ.",
             f"{'layer':<8} {'name':<{width}} {'release':>9} {'change':>9} {'differing':>9} {'in_cells':>8}  kind"]
    for layer, name, release_count, change_count, differing, in_cells, kind in rows:
        lines.append(f"{layer:<8} {name:<{width}} {release_count:>9} {change_count:>9} {differing:>9} "
                     f"{in_cells:>8}  {kind}")
    lines.append(f"# {len(rows)} layers, {len(changed)} changed: {', '.join(changed) if changed else 'none'}")
    for entry in base_changed:
        lines.append(f"base changed: {entry}")
    lines.append(f"mask_list {'FAIL' if base_changed else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(base_changed):]))
    print(f"mask_list: {len(rows)} layers in {time.time() - start:.0f} s, report {args.report}")
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
