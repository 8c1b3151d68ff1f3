#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

REQUIRED = ("activ", "gatpoly", "metal1", "metal2", "metal3", "metal4", "metal5", "topmetal1", "topmetal2")


def fail(message):
    print(f"keepout_fill_check: FAIL: {message}")
    sys.exit(1)


def fill_layers():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's layer table cannot be read")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "layers_def.drc")
    with open(path) as text:
        found = re.findall(r"^(\w+)_filler = get_polygons\((\d+), *(\d+)\)", text.read(), re.M)
    layers = {name: (int(number), int(datatype)) for name, number, datatype in found}
    missing = [name for name in REQUIRED if name not in layers]
    if missing:
        fail(f"{path} has no filler layer for {', '.join(missing)}")
    return layers


# hard placement blockages of the DEF, in DEF units
def keepout_boxes(path):
    units = None
    boxes = []
    section = False
    with open(path) as lines:
        for line in lines:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                section = True
            elif section and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section and words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                if "SOFT" in words or "PARTIAL" in words:
                    continue
                start = words.index("RECT") + 1
                boxes.append([int(value) for value in words[start:start + 4]])
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not boxes:
        fail(f"{path} has no hard placement blockage")
    return units, boxes


def main():
    parser = argparse.ArgumentParser(description="Fail if fill lies in the DEF's hard placement blockage.")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    layers = fill_layers()
    units, boxes = keepout_boxes(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    scale = 1 / (units * layout.dbu)
    keepout = db.Region([db.Box(*(round(value * scale) for value in box)) for box in boxes])
    if not keepout.bbox().inside(top.bbox()):
        fail(f"the keep-out {keepout.bbox().to_dtype(layout.dbu)} lies outside {args.gds}")
    print(f"keep-out {keepout.bbox().to_dtype(layout.dbu)}, {keepout.area() * layout.dbu ** 2:.0f} um2")

    # fill per layer
    faults = []
    filled = 0
    print(f"{'layer':<20} {'fill shapes':>12} {'in keep-out um2':>16}")
    for name, numbers in sorted(layers.items(), key=lambda item: item[1]):
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index)).count()
        inside = db.Region(top.begin_shapes_rec_overlapping(index, keepout.bbox())) & keepout
        filled += shapes
        print(f"{name + ' ' + '/'.join(map(str, numbers)):<20} {shapes:>12} {inside.area() * layout.dbu ** 2:>16.2f}")
        if not inside.is_empty():
            faults.append(f"{name} {inside.area() * layout.dbu ** 2:.2f} um2")
    if not filled:
        fail(f"{args.gds} has no fill on any layer, so there is nothing to check")
    if faults:
        fail("fill in the keep-out: " + ", ".join(faults))
    print("keepout_fill_check: PASS")


if __name__ == "__main__":
    main()
