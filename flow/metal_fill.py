import json
import math
import os
import sys
import time

import klayout.db as db

source, target, final_def, tech_lef = sys.argv[1:5]
threads = 2

# rule values
# The deck reads the kit's default rule file and lets the PCell library's file
# override it, so the same is done here.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, path)) as text:
        rules.update(json.load(text)["drc_rules"])
max_width = rules["MFil_a2"]
min_area = rules["MFil_a"]
metal_space = rules["MFil_c"]
trans_space = rules["MFil_d"]
window = rules["MFil_h_w"]
window_min = rules["MFil_h"]
window_max = rules["MFil_k"]

# The rule file still holds the filler width and space of an older rule set,
# both larger than MFil.a1 and MFil.b of the layout rules now. They are kept,
# since they pass both.
min_width = rules["MFil_a1"]
fill_space = rules["MFil_b"]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def microns(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    return db.Region(top.begin_shapes_rec(layout.layer(number, datatype)), store)


def flat(region):
    copy = db.Region()
    copy.insert(region)
    return copy


def opened(region, width):
    half = microns(width / 2)
    return region.sized(-half).sized(half)


store = db.DeepShapeStore()
store.threads = threads
smallest = int(round(min_area / layout.dbu ** 2))

# routing directions
directions = {}
with open(tech_lef) as lines:
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            directions[name] = words[1]

# chip area
# Density windows start at the chip boundary that the deck takes: prBoundary,
# else the seal ring boundary, else the layout's extent.
chip = top.bbox()
for number, datatype in ((189, 0), (39, 4)):
    boundary = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    if not boundary.is_empty():
        chip = boundary.bbox()
        break
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal.holes() if not seal.is_empty() else db.Region(chip)

# process monitor keep-out
# The monitor is placed later into the hard placement blockage of the final
# DEF. Fill keeps the metal spacing from its edge, so the monitor's own metal
# may reach the edge.
monitor = db.Region()
with open(final_def) as lines:
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = int(words[3])
        elif words[:1] == ["BLOCKAGES"]:
            break
    for line in lines:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:1] == ["END"]:
            break
        if words[:2] == ["-", "PLACEMENT"] and "RECT" in words and "SOFT" not in words and "PARTIAL" not in words:
            corners = [microns(int(value) / def_units) for value in words[words.index("RECT") + 1:][:4]]
            monitor.insert(db.Box(*corners))
if monitor.is_empty():
    sys.exit(f"metal_fill: {final_def} has no hard placement blockage for the process monitor")
print(f"process monitor keep-out {monitor.bbox().to_dtype(layout.dbu)}")

trans = flat(layer(26, 0))
blocked = flat(layer(160, 0)) + monitor.sized(microns(metal_space))

# density tiles
# Fill is thinned tile by tile towards a target density. The tiles divide the
# deck's windows exactly, so window densities are sums of tiles.
step = window / 2
grid = math.gcd(microns(step), microns(window), chip.width() - microns(window), chip.height() - microns(window))
tile = grid // math.ceil(grid / microns(window / 20))
columns = chip.width() // tile
rows = chip.height() // tile
if columns * tile != chip.width() or rows * tile != chip.height():
    sys.exit(f"metal_fill: chip {chip} is not a whole number of {tile} dbu tiles")


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, frame, area, dbu, clip):
        self.areas[(column, row)] = area


def tile_areas(region):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = chip.to_dtype(layout.dbu)
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    processor.input("metal", region)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (metal & _tile).area)")
    processor.execute("metal density")
    return receiver.areas


def windows():
    starts_x = list(range(chip.left, chip.right - microns(window) + 1, microns(step)))
    starts_y = list(range(chip.bottom, chip.top - microns(window) + 1, microns(step)))
    if starts_x[-1] + microns(window) < chip.right:
        starts_x.append(chip.right - microns(window))
    if starts_y[-1] + microns(window) < chip.top:
        starts_y.append(chip.top - microns(window))
    for y in starts_y:
        for x in starts_x:
            yield db.Box(x, y, x + microns(window), y + microns(window))


# ordered dither, so that a thinned tile keeps an even spread of pieces
bayer = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]

failed = []
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    start = time.time()
    horizontal = directions[name] == "HORIZONTAL"
    global_key = "M1" if name == "Metal1" else "Mn"
    global_min = rules[f"{global_key}_j"]
    global_max = rules[f"{global_key}_k"]

    # The target sits halfway between the least coverage that any window may
    # have and the most that the whole chip may have.
    goal = (window_min + global_max) / 2

    # free area
    drawn = layer(number, 0).merged()
    slit = layer(number, 24)
    existing = layer(number, 22)
    blocked_here = blocked + flat(layer(number, 23) + slit) + trans
    free = flat(inside - drawn.sized(microns(metal_space)))
    free -= flat(existing).sized(microns(fill_space)) + blocked_here + trans.sized(microns(trans_space))
    bounds = free
    free = opened(free, min_width)

    # pieces
    # Free area is cut across the routing direction into lengths of the
    # largest filler width, then cut along it where it is still too wide.
    pitch = microns(max_width + fill_space)
    gap = microns(fill_space)
    cuts_across = db.Region()
    cuts_along = db.Region()
    for offset in range(0, max(chip.width(), chip.height()), pitch):
        cuts_across.insert(db.Box(chip.left + offset + pitch - gap, chip.bottom, chip.left + offset + pitch, chip.top))
        cuts_along.insert(db.Box(chip.left, chip.bottom + offset + pitch - gap, chip.right, chip.bottom + offset + pitch))
    if not horizontal:
        cuts_across, cuts_along = cuts_along, cuts_across
    pieces = opened(free - cuts_across, min_width)
    limit = microns(max_width) + 1
    wide = pieces.with_bbox_height(limit, None, False) if horizontal else pieces.with_bbox_width(limit, None, False)
    pieces = (pieces - wide) + opened(wide - cuts_along, min_width)
    pieces = pieces.with_area(smallest, None, False)

    # Opening can leave two parts of one gap a sliver apart or joined at a
    # corner, so such pieces are dropped.
    crowded = pieces.space_check(gap).polygons(1) + pieces.width_check(microns(min_width)).polygons(1)
    pieces = pieces.not_interacting(crowded)

    # Sizing clips acute corners, so an opened piece can reach past a slanted
    # wire into the spacing and is dropped.
    pieces = pieces.not_interacting(pieces - bounds)

    # Beside the slanted metal of the pad ring's corners a piece can take a
    # slanted edge, whose vertices leave the 5 nm drawing grid, so only
    # rectilinear pieces with every vertex on the grid are kept.
    grid = microns(0.005)
    pieces = pieces - pieces.non_rectilinear()
    aligned = db.Region()
    for piece in pieces.each():
        if all(point.x % grid == 0 and point.y % grid == 0 for point in piece.each_point_hull()):
            aligned.insert(piece)
    pieces = aligned

    # thinning
    density_metal = drawn if existing.is_empty() else (drawn + existing).merged()
    if not slit.is_empty():
        density_metal -= slit
    drawn_areas = tile_areas(density_metal)
    if len(drawn_areas) != columns * rows:
        sys.exit(f"metal_fill: {len(drawn_areas)} density tiles on {name}, not {columns} x {rows}")
    by_tile = {}
    for piece in pieces.each():
        box = piece.bbox()
        center = box.center()
        column = (center.x - chip.left) // tile
        row = (center.y - chip.bottom) // tile
        along = (center.x - chip.left) // pitch if horizontal else (center.y - chip.bottom) // pitch
        across = (center.y - chip.bottom) // pitch if horizontal else (center.x - chip.left) // pitch
        rank = bayer[along % 4][across % 4]
        by_tile.setdefault((column, row), []).append((rank, across, along, piece))
    fill = db.Region()
    for key, candidates in by_tile.items():
        budget = goal * tile * tile - drawn_areas.get(key, 0)
        for rank, across, along, piece in sorted(candidates, key=lambda item: item[:3]):
            if piece.area() <= budget:
                fill.insert(piece)
                budget -= piece.area()
    top.shapes(layout.layer(number, 22)).insert(fill)

    # checks
    all_fill = flat(existing) + fill
    all_fill.merge()
    faults = {
        "width": all_fill.width_check(microns(min_width)).count(),
        "space": all_fill.space_check(gap).count(),
        "largest width": all_fill.with_bbox_max(microns(max_width) + 1, None, False).count(),
        "area": all_fill.with_area(0, smallest, False).count(),
        "space to metal": drawn.separation_check(all_fill, microns(metal_space)).count(),
        "keep-out": (all_fill & blocked_here).count() + (all_fill - inside).count(),
        "space to TRANS": all_fill.separation_check(trans, microns(trans_space)).count(),
        "off grid": sum(1 for piece in all_fill.each()
                        if any(point.x % grid or point.y % grid for point in piece.each_point_hull())),
    }
    chip_area = chip.area()
    metal_area = sum(drawn_areas.values())
    coverage = []
    for box in windows():
        drawn_area = sum(drawn_areas.get((column, row), 0)
                         for column in range((box.left - chip.left) // tile, (box.right - chip.left) // tile)
                         for row in range((box.bottom - chip.bottom) // tile, (box.top - chip.bottom) // tile))
        coverage.append(((drawn_area + fill.area(box)) / box.area(), box))
    coverage.sort(key=lambda item: item[0])
    overall = (metal_area + fill.area()) / chip_area
    print(f"{name}: {fill.count()} pieces of {pieces.count()}, {fill.area() * layout.dbu ** 2:.0f} um2, "
          f"global {overall:.1%} (limits {global_min:.0%} to {global_max:.0%}), target {goal:.1%}, "
          f"{time.time() - start:.0f} s")
    for share, box in coverage[:3] + coverage[-1:]:
        print(f"  window {box.left * layout.dbu:.0f} {box.bottom * layout.dbu:.0f}: {share:.1%}")
    for rule, count in faults.items():
        if count:
            failed.append(f"{name} {rule}: {count}")
    if coverage[-1][0] > window_max:
        failed.append(f"{name} window over {window_max:.0%}: {coverage[-1][0]:.1%}")
    if overall > global_max:
        failed.append(f"{name} global density over {global_max:.0%}: {overall:.1%}")
    if coverage[0][0] < window_min:
        print(f"  {sum(share < window_min for share, box in coverage)} windows under {window_min:.0%}")
    sys.stdout.flush()

if failed:
    sys.exit("metal_fill: " + "; ".join(failed))
layout.write(target)
