"""Checks the kit's space rule beside wide TopMetal2 lines (TM2.bR) on a whole GDS, and fails on any marker.

    python3 scripts/wide_space_check.py --gds FILE --top CELL --out DIR [--expect RULE]

Rule TM2.bR of the kit's layout rules: beside a TopMetal2 line wider than
5.0 um, over a parallel run of more than 50.0 um, the space to other TopMetal2
is at least 5.0 um. The figures are read at run time from the kit's rule
values (its default rule file, overridden by the PCell library's file, as the
kit's deck reads them), under the keys TM2_bR (space), TM2_bR_w (width) and
TM2_bR_cr (run).

The kit's main deck states the rule as a separation check between TopMetal2
and its wide part, which is part of TopMetal2 itself. KLayout shields that
check: an edge of the wide part coincides with an edge of TopMetal2, and a
coincident edge counts as a feature in between, so the deck finds no marker
even between two 10 um lines 4 um apart (tests/cases/wide_space_case.py).
This check takes the same layers and figures and measures without
shielding: TopMetal2 (134/0) and, as the wide part, TopMetal2 outside the
inductor marker (27/0) opened and closed by half the width, flattened over
the whole top cell. Fill (134/22) is not TopMetal2's drawing layer and is
not read, as in the kit's rule.

It passes only when TopMetal2 holds shapes, the rule's figures were read and
no marker is found. DIR/summary.txt gives the figures, the count and up to
twenty places (each marker's box, in um). With --expect RULE it passes only
when RULE has markers: the check's own test runs it so on a layout known to
break RULE.
"""
import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
summary_path = os.path.join(args.out, "summary.txt")
if os.path.exists(summary_path):
    os.remove(summary_path)


def fail(message):
    with open(summary_path, "a") as summary:
        summary.write(f"FAIL: {message}\n")
    sys.exit(f"wide_space_check: FAIL, {message}")


RULE = "TM2.bR"
LAYER, EXCLUDED = (134, 0), (27, 0)
KEYS = {"space": "TM2_bR", "width": "TM2_bR_w", "run": "TM2_bR_cr"}

kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout")
values = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    full = os.path.join(kit, path)
    if not os.path.isfile(full):
        fail(f"the kit's rule values {full} are missing")
    try:
        values.update(json.load(open(full))["drc_rules"])
    except (ValueError, KeyError) as error:
        fail(f"the kit's rule values {full} cannot be read: {error}")
missing = [key for key in KEYS.values() if key not in values]
if missing:
    fail(f"the kit's rule values lack {', '.join(missing)}")
space, width, run = (float(values[KEYS[name]]) for name in ("space", "width", "run"))
if not (space > 0 and width > 0 and run > 0):
    fail(f"the kit's figures for {RULE} are not positive: space {space}, width {width}, run {run}")

if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")
start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")


def microns(value):
    return int(round(value / layout.dbu))


def flat(layer):
    index = layout.find_layer(*layer)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()


metal = flat(LAYER)
if metal.is_empty():
    fail(f"{args.gds} holds no TopMetal2 ({LAYER[0]}/{LAYER[1]}) in {args.top}")
half = microns(width / 2)
wide = (metal - flat(EXCLUDED)).sized(-half).sized(half)
# run: more than the kit's figure, as the deck's projection limit of run + 0.001 um states it
pairs = metal.separation_check(wide, microns(space), False, db.Metrics.Euclidian, None, microns(run + 0.001), None,
                               False)
elapsed = time.time() - start

# Both edges of a pair of wide lines belong to both inputs, so each such gap comes as two edge pairs with one box;
# a marker is a box.
boxes = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
places = []
for box in (db.Box(*corners).to_dtype(layout.dbu) for corners in boxes):
    places.append(f"({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f})")
with open(summary_path, "w") as summary:
    summary.write(f"{RULE} on {args.gds}, top cell {args.top}: space {space} um beside TopMetal2 wider than "
                  f"{width} um over a run of more than {run} um, without shielding\n")
    summary.write(f"TopMetal2 {metal.count()} polygons, wide parts {wide.count()}; {len(places)} markers "
                  f"({pairs.count()} edge pairs); "
                  f"{elapsed:.1f} s\n")
    for place in places[:20]:
        summary.write(f"{RULE}: {place}\n")
print(open(summary_path).read(), end="")

if args.expect:
    if args.expect != RULE:
        fail(f"this check judges {RULE} only, not {args.expect}")
    if not places:
        fail(f"{args.expect} has no marker, where the layout breaks it")
    print(f"wide_space_check: {args.expect} found, as expected")
elif places:
    fail(f"{len(places)} markers of {RULE}")
else:
    print("wide_space_check: pass")
