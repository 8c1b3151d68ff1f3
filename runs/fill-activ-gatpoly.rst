Activ and GatPoly fill against the kit's extra rules
====================================================

The kit's layout rules come as two KLayout decks: the main deck, which the
sign-off command's layout check runs on every level, and the extra rules (the
maximal deck), which that check leaves out of a release of over 10,000 cells
and out of any run with ``extra_rules = false``, as this project's
configurations set. The extra deck holds the filler rules GFil.j (GatPoly:filler
extension over Activ:filler, end cap, at least 0.18 um), GFil.a to GFil.c and
GFil.f, AFil.a, AFil.a1, AFil.b and AFil.i, and the width, space and TRANS
rules of the metal fill.

Fault
-----

``flow/activ_fill.py`` laid Activ:filler squares (3.4 um on a 4.4 um grid) and
GatPoly:filler tiles (5.0 x 1.4 um on a 6.0 x 2.4 um grid) as two grids that
did not know each other. Wherever a GatPoly tile ended over an Activ square, or
less than 0.18 um past its edge, it broke GFil.j. Every level's GDS had the
fault, since every level runs the same GDS step.

Fix
---

The two layers are now laid as one pattern on the Activ grid. Each 4.4 um
square of the grid holds the same 3.4 um Activ:filler square as before and a
2.2 um GatPoly:filler band across the whole square, centred on the Activ
square. The bands of squares side by side join into one strip, so a strip
crosses every Activ square of its row as a gate does, and ends 0.5 um past
the last one, at the edge of the last square's footprint. Strips are 2.2 um
apart (GFil.c, 0.8 um), 2.2 um wide (GFil.a and GFil.b, 0.7 to 5.0 um), and
every footprint lies in the free area, which keeps 1.2 um from every cell and
from the process-monitor keep-out, as before (GFil.d and GFil.e ask 1.1 um).
The Activ squares are placed exactly as before, so the Activ fill and its
density do not change.

Results
-------

All figures are from this machine, on release 1.0's layout as built from
commit d781c40 (the final DEF is that of every earlier build), unless a line
names another level.

============================ ============================ ===================
Run                          Former fill (991f8d6)        Fill of d781c40
============================ ============================ ===================
``flow/activ_fill.py``       Activ 50,231 tiles,          Activ 50,231
                             580,670 um2; GatPoly 66,411  squares, 580,670
                             tiles, 464,877 um2           um2; GatPoly 2,942
                                                          strips, 486,236 um2
kit density deck             (not run)                    Activ 40.14% (35 to
(``run_drc.py                                             55%), GatPoly 18.62%
--density_only``), 4 min                                  (15% at least):
                                                          no violation
extra deck, filler rules'    35,857 GFil.j markers,       no marker, 9 s
layers of the whole die      12 s
(``make extra-rules``)
extra deck, whole, on a      1,024 GFil.j markers more    no marker more than
250 um window, (300, 1550)   than 3 um inside the         3 um inside the
to (550, 1800) um            window, 545 at its edges;    window, 558 at its
                             256 s on two threads         edges (21 GFil.j);
                                                          245 s
extra deck, whole, on a      (not run)                    no marker more than
770 um window, (700, 700) to                              3 um inside the
(1470, 1470) um                                           window, 3,092 at its
                                                          edges; 2,750 s on
                                                          two threads
============================ ============================ ===================

A window is cut out of the GDS with KLayout's clip, which cuts cells, wires and
fill at its edge, so the deck marks those cuts. A marker counts as inside a
window when its place, taken to the window's top cell through the sample
instance that the report gives for the cell it is found in, lies more than
3 um from every edge of the window. The 250 um rows are
``scripts/extra_rules_check.py --scope whole --window 300 1550 550 1800
--threads 2`` of commit b1a6012 (``make extra-rules EXTRA_RULES_SCOPE=whole
EXTRA_RULES_WINDOW="300 1550 550 1800"``), the former fill's on a copy of the
GDS filled by 991f8d6's ``flow/activ_fill.py``. The 770 um row is the same
script with ``--window 700 700 1470 1470``. The report gives one sample
instance for each cell variant that holds a marker, so a marker of a variant
with instances both at an edge and inside is placed at the sample alone: a
window can count such a marker as a cut.

``make extra-rules`` on each level's GDS as built from d781c40 on this
machine (``--scope fill``, four threads): no marker on release 1.0,
nelson_qm_watermarks, nelson_qm_spares, nelson_qm_pool_empty, nelson_qm_120,
nelson_qm_lp and the die (nelson_qm_lp106 and nelson_qm_lp120 share its GDS),
9 to 12 s each.

The check
---------

``scripts/extra_rules_check.py`` runs the kit's maximal deck unchanged in
KLayout's batch mode and reads its marker database. With ``--scope fill``
(``make extra-rules``, and the own checks of every level's whole sign-off) it
reads the deck's ``if $fillerRules`` blocks and its layer table at run time,
copies every layer that those blocks name (``1/22``, ``5/22``, ``8/22``,
``10/22``, ``26/0`` TRANS, ``30/22``, ``46/21`` PWell:block, ``50/22``,
``67/22``, ``126/22``, ``134/22``) from the whole die, flattened, into one
cell, and runs the deck on it. The filler rules see the same shapes as in the
whole GDS, so they judge the whole die; the other rules of the deck see only
those layers and judge nothing of the design. It fails on any marker, when the
deck cannot start, times out, writes no report or an unreadable one, when a
filler rule has no category in the report, and when a filler rule names a
layer that the table lacks.

``make fill-rules`` (in CI, 43 s) writes a small layout with three placed
cells and a placement blockage (``tests/cases/fill_case.py``), fills it with
``flow/activ_fill.py`` and runs the check on it with the whole deck and with
the filler rules' layers: both pass. On the same fill with every GatPoly strip
moved 0.4 um to the right, so that each ends 0.1 um past an Activ square, both
fail with 57 GFil.j markers, one a strip. The former fill on the same small
layout gave 622 GFil.j markers with the whole deck.

Not done
--------

The whole extra deck on the whole die was started on release 1.0's GDS and
stopped after 1 h 46 min at 7.6 GB, unfinished, to leave the memory to the
release run. So the rules of the extra deck other than the filler rules are
judged on the two windows above (655,400 um2, 12.6% of the die) and nowhere else.
