#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SECTIONS = ("VIAS", "BLOCKAGES", "SPECIALNETS")
KEPT_FREE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CUT_LAYER = re.compile(r"^(Cont|Via\d|TopVia\d)$")


def fail(message):
    raise SystemExit(f"keepout_supplies: {message}")


def read_sections(path):
    units = None
    sections = {name: [] for name in SECTIONS}
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in SECTIONS:
                    current = words[0]
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            sections[current].extend(words)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if current is not None:
        fail(f"{path} ends inside its {current} section")
    return units, sections


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        fail(f"statement without its closing semicolon: {' '.join(statement[:12])}")


def read_point(words, at, previous):
    if words[at] != "(":
        fail(f"expected a point at '{' '.join(words[at:at + 6])}'")
    end = words.index(")", at)
    values = words[at + 1:end]
    if len(values) not in (2, 3):
        fail(f"unreadable point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else 0
    return (x, y), extension, end + 1


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# via definitions
def read_vias(words):
    vias = {}
    for statement in statements(words):
        if statement[0] != "-":
            fail(f"unreadable via definition: {' '.join(statement[:12])}")
        name = statement[1]
        options = defaultdict(list)
        shapes = defaultdict(list)
        at = 2
        while at < len(statement):
            if statement[at] != "+":
                fail(f"via {name}: unexpected '{statement[at]}'")
            key = statement[at + 1]
            at += 2
            if key in ("RECT", "POLYGON"):
                layer = statement[at]
                at += 1
                points = []
                if key == "RECT" and statement[at] == "+" and statement[at + 1] == "MASK":
                    at += 3
                while at < len(statement) and statement[at] == "(":
                    point, _, at = read_point(statement, at, points[-1] if points else (0, 0))
                    points.append(point)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                continue
            while at < len(statement) and statement[at] != "+":
                options[key].append(statement[at])
                at += 1

        if "VIARULE" in options:
            cut_x, cut_y = map(int, options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            space_x, space_y = map(int, options["CUTSPACING"])
            enclosure = list(map(int, options["ENCLOSURE"]))
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            origin = list(map(int, options.get("ORIGIN", ["0", "0"])))
            offset = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            half_x, half_y = array_x // 2, array_y // 2
            centre = origin
            shapes[cut].append((centre[0] - half_x, centre[1] - half_y, centre[0] + half_x, centre[1] + half_y))
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = centre[0] + shift_x
                y = centre[1] + shift_y
                shapes[layer].append((x - half_x - enclose_x, y - half_y - enclose_y,
                                      x + half_x + enclose_x, y + half_y + enclose_y))
            cuts = rows * columns
            cut_size = f"{rows} x {columns} cuts"
        elif shapes:
            cut = next((layer for layer in shapes if CUT_LAYER.match(layer)), None)
            if cut is None:
                fail(f"via {name} has no cut layer")
            cuts = len(shapes[cut])
            cut_size = f"{cuts} cuts"
        else:
            fail(f"via {name} has neither a rule nor shapes")
        vias[name] = {
            "cut": cut,
            "layers": sorted(shapes),
            "box": union([box for boxes in shapes.values() for box in boxes]),
            "description": cut_size,
        }
    return vias


# keep-out, the one hard placement blockage
def read_keepout(words):
    boxes = []
    for statement in statements(words):
        if statement[:2] != ["-", "PLACEMENT"]:
            continue
        if "SOFT" in statement or "PARTIAL" in statement:
            continue
        at = 2
        while at < len(statement):
            if statement[at] == "RECT":
                first, _, at = read_point(statement, at + 1, (0, 0))
                second, _, at = read_point(statement, at, first)
                boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                              max(first[0], second[0]), max(first[1], second[1])))
            else:
                at += 1
    if len(boxes) != 1:
        fail(f"expected one hard placement blockage for the keep-out, found {len(boxes)}")
    return boxes[0]


# supply wiring
def read_supplies(words, vias):
    wires = []
    placed_vias = []
    for statement in statements(words):
        if statement[0] != "-":
            fail(f"unreadable special net: {' '.join(statement[:12])}")
        net = statement[1]
        use = statement[statement.index("USE") + 1] if "USE" in statement else None
        if use not in ("POWER", "GROUND"):
            continue

        at = 2
        while at < len(statement) and statement[at] != "+":
            at += 1
        layer = None
        width = 0
        previous = None
        in_route = False
        while at < len(statement):
            word = statement[at]
            if word == "+" and statement[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at += 2
                if statement[at - 1] == "SHIELD":
                    at += 1
                layer, width = statement[at], int(statement[at + 1])
                previous = None
                in_route = True
                at += 2
            elif word == "NEW" and in_route:
                layer, width = statement[at + 1], int(statement[at + 2])
                previous = None
                at += 3
            elif word == "+" and statement[at + 1] in ("SHAPE", "STYLE", "MASK") and in_route:
                at += 3
            elif word == "(" and in_route:
                point, extension, at = read_point(statement, at, previous or (0, 0))
                if previous is not None and point != previous:
                    if point[0] != previous[0] and point[1] != previous[1]:
                        fail(f"{net}: diagonal wire on {layer} at {previous} {point}")
                    half = width // 2
                    x0, x1 = sorted((previous[0], point[0]))
                    y0, y1 = sorted((previous[1], point[1]))
                    if y0 == y1:
                        wires.append((net, layer, "y", y0, width, (x0 - extension, y0 - half, x1 + extension, y1 + half)))
                    else:
                        wires.append((net, layer, "x", x0, width, (x0 - half, y0 - extension, x1 + half, y1 + extension)))
                previous = point
            elif in_route and previous is not None and word not in ("NEW", "+"):
                if word not in vias:
                    fail(f"{net}: via {word} is not defined in the VIAS section")
                via = vias[word]
                at += 1
                if at < len(statement) and statement[at] == "DO":
                    fail(f"{net}: via array {word} with DO is not handled")
                placed_vias.append((net, word, previous))
                others = [name for name in via["layers"] if name != layer and name != via["cut"]]
                if layer in via["layers"] and len(others) == 1:
                    layer = others[0]
            elif word == "+" and statement[at + 1] in ("RECT", "POLYGON"):
                layer = statement[at + 2]
                at += 3
                points = []
                while at < len(statement) and statement[at] == "(":
                    point, _, at = read_point(statement, at, points[-1] if points else (0, 0))
                    points.append(point)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                wires.append((net, layer, "shape", None, None, (min(xs), min(ys), max(xs), max(ys))))
                in_route = False
            elif word == "+" and statement[at + 1] == "VIA":
                fail(f"{net}: + VIA statements are not handled")
            elif word == "+":
                in_route = False
                at += 2
            elif in_route:
                fail(f"{net}: unreadable wiring at '{' '.join(statement[at:at + 8])}'")
            else:
                at += 1
    return wires, placed_vias


def overlap(box, keepout):
    x0, y0 = max(box[0], keepout[0]), max(box[1], keepout[1])
    x1, y1 = min(box[2], keepout[2]), min(box[3], keepout[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return x0, y0, x1, y1


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()

    units, sections = read_sections(arguments.def_file)

    def microns(value):
        text = f"{value / units:.3f}".rstrip("0")
        return text + "0" if text.endswith(".") else text

    vias = read_vias(sections["VIAS"])
    keepout = read_keepout(sections["BLOCKAGES"])
    wires, placed_vias = read_supplies(sections["SPECIALNETS"], vias)

    # stripes, joined where one stripe is written in pieces
    stripes = defaultdict(list)
    shapes = []
    for net, layer, axis, position, width, box in wires:
        if axis == "shape":
            shapes.append((net, layer, box))
        else:
            stripes[(layer, net, axis, position, width)].append(box)
    merged = []
    for key, boxes in stripes.items():
        along = 1 if key[2] == "x" else 0
        boxes.sort(key=lambda box: box[along])
        pieces = [list(boxes[0])]
        for box in boxes[1:]:
            if box[along] <= pieces[-1][along + 2]:
                pieces[-1][along + 2] = max(pieces[-1][along + 2], box[along + 2])
            else:
                pieces.append(list(box))
        merged += [(key, tuple(piece)) for piece in pieces]

    rows = []
    crowded = []
    for (layer, net, axis, position, width), box in sorted(merged):
        inside = overlap(box, keepout)
        if inside is None:
            continue
        if layer in KEPT_FREE:
            crowded.append(f"{net} on {layer}")
        centre = (box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2
        rows.append((layer, net, f"{axis} = {microns(centre)}", microns(width),
                     f"x {microns(inside[0])} to {microns(inside[2])}, y {microns(inside[1])} to {microns(inside[3])}"))
    for net, layer, box in sorted(shapes):
        inside = overlap(box, keepout)
        if inside is None:
            continue
        if layer in KEPT_FREE:
            crowded.append(f"{net} on {layer}")
        rows.append((layer, net, "shape", "-",
                     f"x {microns(inside[0])} to {microns(inside[2])}, y {microns(inside[1])} to {microns(inside[3])}"))

    groups = defaultdict(list)
    for net, name, (x, y) in placed_vias:
        via = vias[name]
        box = via["box"]
        if overlap((x + box[0], y + box[1], x + box[2], y + box[3]), keepout) is None:
            continue
        if KEPT_FREE & set(via["layers"]):
            crowded.append(f"{net} via {name}")
        groups[(via["cut"], net, name)].append((x, y))
    via_rows = []
    for (cut, net, name), points in sorted(groups.items()):
        box = vias[name]["box"]
        size = f"{vias[name]['description']}, {microns(box[2] - box[0])} x {microns(box[3] - box[1])} um"
        xs = ", ".join(microns(x) for x in sorted({x for x, _ in points}))
        ys = ", ".join(microns(y) for y in sorted({y for _, y in points}))
        via_rows.append((cut, net, size, len(points), xs, ys))

    print(f".. generated by scripts/keepout_supplies.py from {arguments.def_file.name}, keep-out"
          f" x {microns(keepout[0])} to {microns(keepout[2])} um, y {microns(keepout[1])} to {microns(keepout[3])} um")
    print()
    if rows:
        print(table(("Layer", "Net", "Centre line (um)", "Width (um)", "Over the keep-out (um)"), rows))
    else:
        print("No supply wire lies over the keep-out.")
    print()
    if via_rows:
        print(table(("Cut layer", "Net", "Via", "Count", "Centres, x (um)", "Centres, y (um)"), via_rows))
    else:
        print("No supply via lies over the keep-out.")

    if crowded:
        print(f"keepout_supplies: {len(crowded)} supply shapes on Metal1 to Metal5 over the keep-out,"
              f" first {crowded[0]}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
