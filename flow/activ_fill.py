import sys

import klayout.db as db

source, target, final_def = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def microns(value):
    return int(round(value / layout.dbu))


# free area
# Device-layer fill may not lie over any cell, so every placed cell, fill cells
# included, is kept out together with the spacing that the fill rules ask of
# the wells at a cell's edge.
keepout = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.endswith("FILL_CELL") or name == "sealring":
        continue
    keepout.insert(instance.bbox())
keepout.merge()
keepout.size(microns(1.2))

# process monitor keep-out
# The monitor goes into the hard placement blockage of the final DEF at
# assembly, so no device-layer fill may lie there either.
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
    sys.exit(f"activ_fill: {final_def} has no hard placement blockage for the process monitor")
keepout += monitor.sized(microns(1.2))

seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal.holes() if not seal.is_empty() else db.Region(top.bbox())
inside.size(-microns(2.0))
free = inside - keepout

# tiles
# Activ and GatPoly tiles may overlap, since the fill rules space them only
# from drawn shapes. They are laid out in a scratch cell and copied into the top
# cell as plain shapes, so that no device layer lies in a cell of its own over
# the design.
scratch = layout.create_cell("fill_scratch")
tiles = [
    ("activ_fill_tile", (1, 22), 3.4, 3.4, 4.4, 4.4),
    ("gatpoly_fill_tile", (5, 22), 5.0, 1.4, 6.0, 2.4),
]
tile_cells = []
for name, (layer, datatype), width, height, pitch_x, pitch_y in tiles:
    cell = layout.create_cell(name)
    tile_cells.append(cell)
    margin_x = (pitch_x - width) / 2
    margin_y = (pitch_y - height) / 2
    index = layout.layer(layer, datatype)
    cell.shapes(index).insert(
        db.Box(microns(margin_x), microns(margin_y), microns(margin_x + width), microns(margin_y + height)))
    footprint = db.Box(0, 0, microns(pitch_x), microns(pitch_y))
    scratch.fill_region(free, cell.cell_index(), footprint, db.Vector(microns(pitch_x), 0),
                        db.Vector(0, microns(pitch_y)), db.Point(0, 0), None, db.Vector(0, 0), None)
    shapes = db.Region(scratch.begin_shapes_rec(index))
    top.shapes(index).insert(shapes)
    print(f"{name}: {shapes.count()} tiles, {shapes.area() * layout.dbu ** 2:.0f} um2")
layout.delete_cell(scratch.cell_index())
for cell in tile_cells:
    layout.delete_cell(cell.cell_index())

# seal ring
for instance in list(top.each_inst()):
    if instance.cell.name == "sealring":
        seal_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell_rec(seal_cell)

print(f"free area {free.area() * layout.dbu ** 2:.0f} um2")
layout.write(target)
