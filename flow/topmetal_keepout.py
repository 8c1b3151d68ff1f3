import json
import os
import re
import sys

import klayout.db as db

source, target, final_def = sys.argv[1:4]

# kit layers and rule values
# Layer numbers come from the DRC deck's own layer table. Rule values come from
# the deck's default rule file, overridden by the PCell library's file, as the
# deck reads them.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, path)) as text:
        rules.update(json.load(text)["drc_rules"])
kit_layers = {}
with open(os.path.join(kit, "tech/drc/rule_decks/layers_def.drc")) as text:
    for name, number, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), *(\d+)\)", text.read(), re.M):
        kit_layers[name] = (int(number), int(datatype))

fill_names = {"activ": "Activ", "gatpoly": "GatPoly", "metal1": "Metal1", "metal2": "Metal2", "metal3": "Metal3",
              "metal4": "Metal4", "metal5": "Metal5", "topmetal1": "TopMetal1", "topmetal2": "TopMetal2"}
top_metals = {"topmetal1": "TM1Fil_c", "topmetal2": "TM2Fil_c"}
wanted = [f"{key}_filler" for key in fill_names] + [f"{key}_drw" for key in top_metals]
missing = [name for name in wanted if name not in kit_layers] + [rule for rule in top_metals.values() if rule not in rules]
if missing:
    sys.exit(f"topmetal_keepout: the kit's layer table or rule files lack {', '.join(missing)}")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def microns(value):
    return int(round(value / layout.dbu))


def square_microns(area):
    return area * layout.dbu ** 2


def area_in(index, zone):
    return (db.Region(top.begin_shapes_rec_overlapping(index, zone.bbox())) & zone).area()


def total_area(index):
    return db.Region(top.begin_shapes_rec(index)).area()


# process monitor keep-out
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
    sys.exit(f"topmetal_keepout: {final_def} has no hard placement blockage for the process monitor")
if not monitor.bbox().inside(top.bbox()):
    sys.exit(f"topmetal_keepout: the keep-out {monitor.bbox()} of {final_def} lies outside {source}")
print(f"process monitor keep-out {monitor.bbox().to_dtype(layout.dbu)}")

fill_layers = {key: layout.layer(*kit_layers[f"{key}_filler"]) for key in fill_names}
drawn_layers = {key: layout.layer(*kit_layers[f"{key}_drw"]) for key in top_metals}

# The monitor's own TopMetal may reach the edge of the keep-out, so fill keeps
# the fill-to-metal space from that edge.
zones = {key: monitor.sized(microns(rules[rule])) for key, rule in top_metals.items()}

# cells of fill alone
fill_indexes = set(fill_layers.values())
fill_cells = set()
for cell in layout.each_cell():
    used = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    if used and all(index in fill_indexes for index in used):
        fill_cells.add(cell.cell_index())

# before
stripes = {key: area_in(index, monitor) for key, index in drawn_layers.items()}
drawn_totals = {key: total_area(index) for key, index in drawn_layers.items()}
fill_totals = {key: total_area(fill_layers[key]) for key in top_metals}
fill_inside = {key: area_in(fill_layers[key], monitor) for key in top_metals}

# removal
# The kit's filler places its pieces as arrays of a fill cell. Arrays that reach
# the keep-out are split into single instances and whole pieces are removed,
# because a clipped piece could fall under the minimum fill width.
for key, zone in zones.items():
    index = fill_layers[key]
    cell_fill = {}
    for instance in list(top.each_overlapping_inst(zone.bbox())):
        if instance.cell_index in fill_cells and instance.is_regular_array():
            instance.explode()
    for instance in list(top.each_overlapping_inst(zone.bbox())):
        if instance.cell_index not in fill_cells:
            continue
        if instance.cell_index not in cell_fill:
            cell_fill[instance.cell_index] = db.Region()
            cell_fill[instance.cell_index].insert(instance.cell.begin_shapes_rec(index))
        pieces = cell_fill[instance.cell_index].transformed(instance.cplx_trans)
        if not (pieces & zone).is_empty():
            instance.delete()
    shapes = top.shapes(index)
    for shape in list(shapes.each_overlapping(zone.bbox())):
        if shape.polygon is not None and not (db.Region(shape.polygon) & zone).is_empty():
            shapes.erase(shape)

# checks
faults = []
for key, name in fill_names.items():
    left = area_in(fill_layers[key], zones.get(key, monitor))
    if left:
        where = "the keep-out or its spacing" if key in zones else "the keep-out"
        faults.append(f"{name} fill left in {where}: {square_microns(left):.2f} um2")
for key, index in drawn_layers.items():
    name = fill_names[key]
    if not stripes[key]:
        faults.append(f"no drawn {name} in the keep-out, so the DEF may not belong to the GDS")
    if area_in(index, monitor) != stripes[key]:
        faults.append(f"drawn {name} in the keep-out changed from {square_microns(stripes[key]):.2f} um2 "
                      f"to {square_microns(area_in(index, monitor)):.2f} um2")
    if total_area(index) != drawn_totals[key]:
        faults.append(f"drawn {name} changed elsewhere in the layout")

for key, rule in top_metals.items():
    name = fill_names[key]
    removed = fill_totals[key] - total_area(fill_layers[key])
    print(f"{name}: fill removed {square_microns(removed):.2f} um2, {square_microns(fill_inside[key]):.2f} um2 "
          f"of it in the keep-out, {rule.replace('_', '.')} {rules[rule]} um; "
          f"drawn stripes kept {square_microns(stripes[key]):.2f} um2")
if faults:
    sys.exit("topmetal_keepout: " + "; ".join(faults))
layout.write(target)
