#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

# Fill colours and dither patterns (0 solid, 1 hollow)
STYLES = {
    "die": (0x000000, 1),
    "cells": (0xA8B4C4, 0),
    "register file": (0x70A070, 0),
    "crossbar": (0xC08040, 0),
    "write path": (0x9070C0, 0),
    "spare cells": (0xE0107A, 0),
    "taps": (0xD0D0D0, 0),
    "macros": (0x3050B0, 0),
    "blockages": (0xE08000, 1),
    "pins": (0xD02020, 0),
}

# Congestion bins: lower bound in percent of capacity, colour. Macros are drawn
# over the map because their own blockage of M1 to M4 reads as usage there.
CONGESTION = [(60, 0x40C040), (80, 0xE0E040), (90, 0xF08020), (100, 0xE02020)]
ON_TOP = ["macros", "blockages", "pins", "die"]


def master_sizes(kit):
    sizes = {}
    lefs = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [kit / "lef" / "fakeram_256x64.lef"]
    for lef in lefs:
        if not lef.is_file():
            sys.exit(f"layout_picture: missing {lef}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              lef.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# Cells coloured by unit with --units: instance name prefix, kind
UNITS = [
    ("u_register_file.", "register file"),
    ("u_read_rotate.", "crossbar"),
    ("u_element_swizzle.", "crossbar"),
    ("u_tile_output.", "crossbar"),
    ("u_write_path.", "write path"),
    ("spare_", "spare cells"),
]
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_kind(name):
    name = name.replace("\\", "")
    for prefix, kind in UNITS:
        if name.startswith(prefix):
            return kind
    return "cells"


def read_def(path, sizes, units_coloured=False):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    shapes = {name: [] for name in STYLES}
    shapes["die"].append(die)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components, re.S):
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        if units_coloured and FILL.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        kind = "macros" if master.startswith("fakeram") else "taps" if master.startswith("TAPCELL") else "cells"
        if units_coloured and kind == "cells":
            kind = unit_kind(name)
        shapes[kind].append([x, y, x + width, y + height])

    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
            shapes["blockages"].append([float(value) / units for value in box])

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in pins.split(";\n"):
        layer = re.search(r"LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if layer and place and "USE SIGNAL" in entry:
            x1, y1, x2, y2 = (float(value) / units for value in layer.groups())
            x, y = (float(value) / units for value in place.groups())
            # Pins are drawn larger than they are, so that they show at this scale
            shapes["pins"].append([x + x1 - 0.4, y + y1 - 0.4, x + x2 + 0.4, y + y2 + 0.4])
    return die, shapes


def read_heatmap(path):
    tiles = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            tiles.append(([float(value) for value in row[:4]], float(row[4])))
    if not tiles:
        sys.exit(f"layout_picture: {path} has no tiles")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Small PNG of a placed DEF, with the congestion map if given")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--heatmap", type=Path, help="CSV from gui::dump_heatmap: x0, y0, x1, y1, percent")
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--units", action="store_true",
                        help="colour the register file and the crossbar apart, and leave fill and taps out")
    args = parser.parse_args()

    for path in (args.def_path, args.heatmap):
        if path is not None and not path.is_file():
            sys.exit(f"layout_picture: missing {path}")
    die, shapes = read_def(args.def_path, master_sizes(args.kit), args.units)

    # LAYOUT
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = {}
    for name, boxes in shapes.items():
        layer = layout.layer(kdb.LayerInfo(name))
        for box in boxes:
            top.shapes(layer).insert(kdb.DBox(*box))
        styles[name] = (layer, *STYLES[name])
    if args.heatmap:
        for bound, colour in CONGESTION:
            styles[f"congestion {bound}"] = (layout.layer(kdb.LayerInfo(f"congestion {bound}%")), colour, 0)
        for box, value in read_heatmap(args.heatmap):
            bins = [bound for bound, _ in CONGESTION if value >= bound]
            if bins:
                top.shapes(styles[f"congestion {bins[-1]}"][0]).insert(kdb.DBox(*box))
    order = [name for name in styles if name not in ON_TOP] + ON_TOP

    # VIEW
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour, dither in (styles[name] for name in order):
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(kdb.DBox(*die).enlarged(1.0, 1.0))
    height = int(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2))
    args.png.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.png), args.width, height)
    print(f"layout_picture: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
