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
# Activ and GatPoly fill are laid as one pattern on one grid, so that where they
# meet, GatPoly crosses Activ as a gate would. Each 4.4 um square of the grid
# holds a 3.4 um Activ:filler square, 1.0 um from its neighbours (AFil.a1, AFil.b),
# and a 2.2 um GatPoly:filler band that runs across the whole square. The bands of
# squares side by side in a row join into one strip of 2.2 um width (GFil.a,
# GFil.b), 2.2 um from the next row's (GFil.c); a strip ends 0.5 um past the last
# Activ square that it crosses, beyond the 0.18 um end cap of GatPoly:filler
# over Activ:filler (GFil.j), and the Activ squares reach 0.6 um above and below
# it. No edge of one layer runs inside the other by less than the end cap, and
# no square's shapes lie outside its footprint, which the free area holds 1.2 um
# from every cell. The pattern is laid out in a scratch cell and copied into the
# top cell as plain merged shapes, so that no device layer lies in a cell of its
# own over the design.
pitch = 4.4
activ_size = 3.4
band = 2.2
activ_layer = layout.layer(1, 22)
gatpoly_layer = layout.layer(5, 22)
unit = layout.create_cell("activ_gatpoly_fill_unit")
activ_margin = (pitch - activ_size) / 2
unit.shapes(activ_layer).insert(db.Box(microns(activ_margin), microns(activ_margin),
                                       microns(activ_margin + activ_size), microns(activ_margin + activ_size)))
band_margin = (pitch - band) / 2
unit.shapes(gatpoly_layer).insert(db.Box(0, microns(band_margin), microns(pitch), microns(band_margin + band)))
scratch = layout.create_cell("fill_scratch")
scratch.fill_region(free, unit.cell_index(), db.Box(0, 0, microns(pitch), microns(pitch)),
                    db.Vector(microns(pitch), 0), db.Vector(0, microns(pitch)), db.Point(0, 0), None,
                    db.Vector(0, 0), None)
for name, index in (("activ_fill", activ_layer), ("gatpoly_fill", gatpoly_layer)):
    shapes = db.Region(scratch.begin_shapes_rec(index)).merged()
    top.shapes(index).insert(shapes)
    print(f"{name}: {shapes.count()} shapes, {shapes.area() * layout.dbu ** 2:.0f} um2")
layout.delete_cell(scratch.cell_index())
layout.delete_cell(unit.cell_index())

# seal ring
for instance in list(top.each_inst()):
    if instance.cell.name == "sealring":
        seal_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell_rec(seal_cell)

print(f"free area {free.area() * layout.dbu ** 2:.0f} um2")
layout.write(target)
