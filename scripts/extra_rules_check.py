"""Runs the kit's extra layout rules (its maximal rule deck) on a GDS and fails on any marker.

    python3 scripts/extra_rules_check.py --gds FILE --top CELL --out DIR [--scope fill|whole] [--threads N]
                                         [--timeout S] [--expect RULE] [--window X0 Y0 X1 Y1 [--edge UM]]

The sign-off command's layout check runs the kit's main rule deck at every run
but leaves the extra rules out of a release of over 10,000 cells, and out of
any run that sets extra_rules = false. This check runs that deck unchanged, in
KLayout's batch mode, and reads its marker database.

--scope whole (the default) runs the deck on the whole top cell. On a whole die
that takes hours. --scope fill runs it on a copy of the top cell that holds,
flattened, only the layers that the deck's filler rules read: the check reads
the deck's `if $fillerRules` blocks and its layer table at run time and takes
every layer that those blocks name. The filler rules see the same shapes as on
the whole GDS, so they judge the whole die; every other rule of the deck sees
only those layers and judges nothing of the design. A name in those blocks
that is not a layer of the table fails the check, since its shapes could not
be copied.

It passes only when the deck ran to its end (its log says so, KLayout exited 0,
the report opens and holds a category for every filler rule of the deck) and no
category holds a marker. DIR/summary.txt lists every rule with markers, with up
to five places each (the cell that the deck reports it in, with coordinates in
that cell), and the run's time. A deck that cannot start, a time-out, a missing
or unreadable report and a missing category each fail.

With --window (um, in the top cell) the deck runs on that window alone, cut out
of the GDS with KLayout's clip, with the scope that --scope gives. The clip cuts
cells, wires and fill at the window's edge, and the deck marks those cuts, so
a marker counts only when its place lies more than --edge um (default 3) inside
every edge of the window. A marker found in a cell is taken to the top through
the sample instance that the report gives for that cell; markers at the edge
are listed apart and do not fail the check.

With --expect RULE it passes only when RULE has markers: the check's own test
runs it so on a layout known to break RULE.
"""
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scope", choices=("fill", "whole"), default="whole")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=float, default=4 * 3600)
parser.add_argument("--expect")
parser.add_argument("--window", type=float, nargs=4)
parser.add_argument("--edge", type=float, default=3.0)
args = parser.parse_args()

deck = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                    "rule_decks", "sg13g2_maximal.drc")
os.makedirs(args.out, exist_ok=True)
report = os.path.abspath(os.path.join(args.out, "extra_rules.lyrdb"))
log = os.path.abspath(os.path.join(args.out, "extra_rules.log"))
summary_path = os.path.join(args.out, "summary.txt")
for stale in (report, log, summary_path):
    if os.path.exists(stale):
        os.remove(stale)


def fail(message):
    with open(summary_path, "a") as summary:
        summary.write(f"FAIL: {message}\n")
    sys.exit(f"extra_rules_check: FAIL, {message}")


if not os.path.isfile(deck):
    fail(f"the kit's deck {deck} is missing")
if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")

# the deck's filler rules: their categories, and the layers that they read
text = open(deck).read()
table = {name: (int(layer), int(datatype))
         for name, layer, datatype in re.findall(r'^(\w+) = source\.polygons\("(\d+)/(\d+)"\)', text, re.M)}
blocks = re.findall(r'^if \$fillerRules\n(.*?)^end$', text, re.M | re.S)
if not table or not blocks:
    fail(f"the deck {deck} has no layer table or no filler rules")
REQUIRED = sorted({name for block in blocks for name in re.findall(r'\.output\("([^"]+)"', block)})
code = [re.sub(r'"[^"]*"', '""', block) for block in blocks]
names = {name for block in code for name in re.findall(r'\b([A-Z][A-Za-z0-9_]*)\b', block)}
unknown = sorted(names - set(table))
if unknown:
    fail(f"the deck's filler rules read {', '.join(unknown)}, which its layer table does not hold")
fill_layers = sorted({table[name] for name in names})

checked = os.path.abspath(args.gds)
if args.window:
    source = db.Layout()
    source.read(args.gds)
    top = source.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    window = db.DBox(*args.window)
    if window.empty() or not window.inside(top.dbbox()):
        fail(f"the window {window} is not inside the top cell {top.dbbox()}")
    clipped = source.cell(source.clip(top.cell_index(), window.to_itype(source.dbu)))
    top.name = args.top + "_whole"
    clipped.name = args.top
    checked = os.path.abspath(os.path.join(args.out, "window.gds"))
    options = db.SaveLayoutOptions()
    options.add_cell(clipped.cell_index())
    source.write(checked, options)
    del source
if args.scope == "fill":
    source = db.Layout()
    source.read(checked)
    top = source.cell(args.top)
    if top is None:
        fail(f"{checked} has no cell {args.top}")
    copy = db.Layout()
    copy.dbu = source.dbu
    copy_top = copy.create_cell(args.top)
    shapes = 0
    for layer, datatype in fill_layers:
        index = source.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        copy_top.shapes(copy.layer(layer, datatype)).insert(region)
    if not shapes:
        fail(f"{args.gds} holds no shape on the layers of the filler rules")
    checked = os.path.abspath(os.path.join(args.out, "fill_layers.gds"))
    copy.write(checked)
    del source, copy

command = ["klayout", "-b", "-r", deck, "-rd", f"input={checked}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
start = time.time()
try:
    with open(os.path.join(args.out, "klayout.out"), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout,
                                cwd=args.out)
except subprocess.TimeoutExpired:
    fail(f"the deck did not end within {args.timeout:.0f} s")
except OSError as error:
    fail(f"KLayout could not start: {error}")
elapsed = time.time() - start
if result.returncode != 0:
    fail(f"KLayout exited {result.returncode}; see {args.out}/klayout.out")
if not os.path.isfile(log) or "KLayout DRC run for maximum ruleSet completed" not in open(log).read():
    fail(f"the deck's log {log} does not say that it ran to its end")
if not os.path.isfile(report):
    fail(f"the deck wrote no report {report}")

database = rdb.ReportDatabase()
try:
    database.load(report)
except Exception as error:
    fail(f"the report {report} cannot be read: {error}")
categories = {category.rdb_id(): category.name() for category in database.each_category()}
cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
missing = [name for name in REQUIRED if name not in categories.values()]
if missing:
    fail(f"the report has no category for {', '.join(missing)}, so the filler rules did not all run")

report_cells = {cell.rdb_id(): cell for cell in database.each_cell()}


def to_top(cell_id, point, depth=0):
    """The point in the top cell, through the sample instance of each cell on the way up."""
    cell = report_cells.get(cell_id)
    if cell is None or depth > 50:
        return None
    references = list(cell.each_reference())
    if not references:
        return point if cell.name() == args.top else None
    return to_top(references[0].parent_cell_id, references[0].trans * point, depth + 1)


inner = None
if args.window:
    inner = db.DBox(args.window[0] + args.edge, args.window[1] + args.edge,
                    args.window[2] - args.edge, args.window[3] - args.edge)
markers = {}
at_edge = {}
for item in database.each_item():
    name = categories.get(item.category_id(), f"category {item.category_id()}")
    place = None
    center = None
    for value in item.each_value():
        for kind in ("edge_pair", "polygon", "box", "edge"):
            if getattr(value, f"is_{kind}")():
                center = getattr(value, kind)().bbox().center()
                place = f"{cells.get(item.cell_id(), '?')} ({center.x:.3f}, {center.y:.3f})"
                break
        if place:
            break
    if inner is not None:
        top_point = to_top(item.cell_id(), center) if center is not None else None
        if top_point is None:
            fail(f"a {name} marker in {cells.get(item.cell_id(), '?')} cannot be placed in the window")
        if not inner.contains(top_point):
            at_edge.setdefault(name, []).append(place)
            continue
        place += f" at ({top_point.x:.3f}, {top_point.y:.3f}) in the top cell"
    markers.setdefault(name, []).append(place or "(no place)")

total = sum(len(places) for places in markers.values())
with open(summary_path, "w") as summary:
    summary.write(f"extra rules of the kit (sg13g2_maximal.drc) on {args.gds}, top cell {args.top}, scope {args.scope}\n")
    if args.scope == "fill":
        summary.write(f"layers {', '.join(f'{layer}/{datatype}' for layer, datatype in fill_layers)}; "
                      f"filler rules judged: {', '.join(REQUIRED)}\n")
    summary.write(f"{len(categories)} rule categories, {total} markers, {elapsed:.0f} s on {args.threads} threads\n")
    if args.window:
        summary.write(f"window {args.window} um: {sum(len(places) for places in at_edge.values())} markers within "
                      f"{args.edge} um of its edges, not counted: "
                      f"{', '.join(f'{name} {len(places)}' for name, places in sorted(at_edge.items()))}\n")
    for name in sorted(markers):
        places = markers[name]
        summary.write(f"{name}: {len(places)} markers, at {'; '.join(places[:5])}\n")
print(open(summary_path).read(), end="")

if args.expect:
    if args.expect not in markers:
        fail(f"{args.expect} has no marker, where the layout breaks it")
    print(f"extra_rules_check: {args.expect} found, as expected")
elif total:
    fail(f"{total} markers in {len(markers)} rules")
else:
    print("extra_rules_check: pass")
