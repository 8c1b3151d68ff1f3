Space beside wide TopMetal2 (rule TM2.bR)
=========================================

Rule TM2.bR of the kit's layout rules: beside a TopMetal2 line wider than
5.0 um, over a parallel run of more than 50.0 um, the space to other TopMetal2
is at least 5.0 um. The kit's main deck holds it among its recommended rules,
and the sign-off command's layout check runs that deck with the recommended
rules on.

Fault
-----

The core ring (``flow/pdn.tcl``) has 10 um bands, VSS inside and VDD outside,
with TopMetal2 on the north and south sides and TopMetal1 on the east and west.
Both layers' bands lay 4 um apart. Along the north and south sides the two
TopMetal2 bands run side by side for 1,516 um, so each side broke TM2.bR once,
over the whole side: markers (382.200, 381.800)-(1898.280, 385.800) and
(382.200, 1897.320)-(1898.280, 1901.320) um, centred at (1140.24, 383.80) and
(1140.24, 1899.32). Every level lays the ring with the same script, so every
level had the fault. TopMetal1 has no rule of this kind.

Why the sign-off's deck did not show it
---------------------------------------

The kit's deck states the rule as a separation check between TopMetal2 and its
wide part (TopMetal2 outside the inductor marker, opened and closed by half of
5.0 um), which is a part of TopMetal2 itself. KLayout (0.30.8 here) shields a
separation check by default: a pair of edges is not measured where a feature
lies between them, and an edge of the one input that coincides with the
measured edge of the other counts as such a feature. Between two wide lines
each facing edge lies in both inputs, so the pair is hidden. Beside a line of
5.0 um or less the narrow line is not in the wide part, and the deck does find
the fault.

Runs of the kit's main deck (``ihp-sg13g2.drc``, unchanged, KLayout batch mode,
``run_mode=flat``, ``tables=topmetal2``, ``no_recommended=false``, the
front-end, back-end, offgrid, angle, pin and forbidden switches off), on this
machine:

====================================== ============================ =====================
Layout                                 TM2.bR markers of the deck   Markers there
====================================== ============================ =====================
release 1.0 as built from 616cc28,     0                            2 (the two ring sides)
TopMetal2 and the inductor marker
copied flat from its GDS
``tests/cases/wide_space_case.py``,    2: the 4.9 um space beside   4: those two and the
bad case (two instances of two pairs)  a 4 um line, in each          4 um space between two
                                       instance                     10 um lines, in each
                                                                    instance
====================================== ============================ =====================

The second run with the deck's default tables and only the front end off gave
the same two markers. The same runs of the deck are what the sign-off command
makes; the release run of cd907d9 passed the layout check on every level with
the ring as it was (runs/signoff-fill.rst).

The deck states M1.e, M1.f (Metal1) and Mn.e, Mn.f (Metal2 to Metal5), the
space beside wide metal, in the same form, so between two wide lines it would
miss those in the same way. They were not measured by a check of the project's
own. The technology LEF's spacing tables carry the same figures (0.22 um beside
Metal1 of 0.30 um over 1.0 um; 0.24 um beside Metal2 to Metal5 of 0.39 um over
1.0 um; 0.60 um beside 10 um over 10 um), and the sign-off's routing check
judges every wire of the database by them, supply wires included. The shapes on
those layers that only the GDS holds are the kit's cells, pads, macros and seal
ring; fill lies on the filler layers, which these rules do not read.

Fix (commit 0dff3fb)
--------------------

The TopMetal2 bands are now 5 um apart: ``add_pdn_ring`` takes the spacings
4.0 um (TopMetal1) and 5.0 um (TopMetal2). The outer VDD band on TopMetal2
moves out by 1 um, the TopMetal1 bands and the TopMetal1 stripes that end on the
VDD band reach 1 um further, and the TopVia2 arrays and the pad straps follow.
Nothing else moves. The final DEF of release 1.0 and that of the 120 MHz grade,
built from 0dff3fb, differ from those built from 616cc28 on this machine in 64
lines each, all in SPECIALNETS: 58 lines of TopMetal1 stripes, ring bands and
TopVia2 arrays, and 6 of TopMetal2 (the two VDD ring bands and the four VDD pad
straps, which now end on the band 1 um further out).
Components, pins and signal wires are byte for byte the same, so the timing,
the netlists and the parasitics of the signal nets do not change.

The check
---------

``scripts/wide_space_check.py`` (``make wide-space``, one of every level's own
checks in ``make signoff``) reads the rule's figures from the kit's rule files
at run time and measures the rule on TopMetal2 flattened over the whole die,
without shielding, in about 3 s. ``make wide-space-case`` (in CI) writes
``tests/cases/wide_space_case.py``'s two layouts: the good one (10 um lines
5.0 um apart; a 4 um space over a run of exactly 50.0 um; two 5.0 um lines
4 um apart) must pass, and the bad one must fail with four markers.

========================================= ============== ==========
GDS (built on this machine)               616cc28        0dff3fb
========================================= ============== ==========
release 1.0 (``nelson_qm``)               2 markers      0
release 1.1 (``nelson_qm_watermarks``)    2 markers      see below
120 MHz grade (``nelson_qm_120``)         2 markers      0
respin (``nelson_qm_lp``)                 not rebuilt    0
die (``nelson_qm_lp106``, ``_lp120``)     not rebuilt    0
========================================= ============== ==========

The spare base and release 1.2 were not rebuilt from 616cc28 here. Each level's
figure on the fixed ring in the release run is in runs/signoff-topmetal2.rst.
