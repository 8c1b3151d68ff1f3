TopMetal fill in the process-monitor keep-out
=============================================

The process monitor is placed at assembly into a 250 x 250 um area in the
northeast corner of the core, the hard placement blockage of the final DEF at
(1615.28, 1617.32) to (1865.28, 1867.32) um. The monitor's own layout brings
its TopMetal1 and TopMetal2, so the merged GDS must carry no fill there. The
TopMetal1 and TopMetal2 stripes of the power grid that cross the area are drawn
metal that supplies the monitor, and they stay.

Cause
-----

The Metal1 to Metal5, Activ and GatPoly fill of the GDS step already keeps out
of the blockage. The kit's TopMetal filler does not know it, and keeps its
5 x 10 um pieces clear of drawn TopMetal, TRANS, nofill, slits and NoMetFiller
only. In the release 1.0 GDS (commit 1c61cce) it left 15,293.6 um2 of
TopMetal1 fill and 14,950.0 um2 of TopMetal2 fill in the 62,500 um2 keep-out.

Fix
---

From release 1.1, ``flow/topmetal_keepout.py`` runs on the output of the kit's
TopMetal fill, before the Metal1 to Metal5 fill::

  python3 flow/topmetal_keepout.py nelson_qm.topmetal.gds nelson_qm.keepout.gds 6_final.def

The keep-out is grown by the fill-to-metal space (TM1Fil.c and TM2Fil.c,
3.0 um), because the monitor's metal may reach its edge. Every TopMetal fill
piece that overlaps the grown area is removed whole, since a clipped piece
could fall under the 5 um minimum fill width. The kit's filler places its
pieces as arrays of ``TM1_FILL_CELL`` and ``TM2_FILL_CELL``, so the 20 arrays
that reach the grown area are first split into single instances. Layer and
datatype numbers come from the DRC deck's layer table (``layers_def.drc``) and
rule values from the kit's rule files, both read at run time.

The script then checks its own result and stops without writing on any fault.
No fill of Activ, GatPoly, Metal1 to Metal5 may remain in the keep-out, nor
TopMetal fill in the grown area, and the drawn TopMetal1 and TopMetal2 must
have the same area in the keep-out and over the whole chip as before. A
keep-out without drawn TopMetal is a fault too, as it points to a DEF of
another layout. Release 1.0 is built without the step, so that its GDS stays
as released.

Results
-------

All runs were on copies of the release 1.0 build's files, with the chain of the
GDS step continued by ``flow/metal_fill.py`` and ``flow/activ_fill.py`` to a
merged GDS for release 1.1. The script reported::

  TopMetal1: fill removed 17850.00 um2, 15293.60 um2 of it in the keep-out, TM1Fil.c 3.0 um; drawn stripes kept 6520.00 um2
  TopMetal2: fill removed 16350.00 um2, 14950.00 um2 of it in the keep-out, TM2Fil.c 3.0 um; drawn stripes kept 6449.44 um2

========= ============== ============ ================ =========================
Layer     Pieces removed Area removed Of it in the     Drawn in the keep-out,
                                      keep-out         before and after
========= ============== ============ ================ =========================
TopMetal1 357            17,850 um2   15,293.6 um2     6,520.00 um2
TopMetal2 327            16,350 um2   14,950.0 um2     6,449.44 um2
========= ============== ============ ================ =========================

The area removed beyond the keep-out belongs to pieces that cross its edge or
lie within 3 um of it. The merged GDS of release 1.1 differs from that of
release 1.0 only by these 684 fill placements, each overlapping the grown
keep-out. A comparison of the two
layouts found no other instance, shape, cell or layer changed, and the Metal1
to Metal5, Activ and GatPoly fill logs are identical to those of release 1.0.

Density
-------

The kit's density deck (``run_drc.py --density_only``) has only global rules
for TopMetal: 25% to 70% for each of TopMetal1 (TM1.c, TM1.d) and TopMetal2
(TM2.c, TM2.d), over the seal ring boundary of 5,198,400 um2. The rule file's
TM1Fil_e to TM2Fil_g values are used by no rule, and no window rule applies.
The slit rules of the same deck are given for completeness.

=========================== ============ ================================ ================================
Rule                        Limits       Release 1.0                      Release 1.1
=========================== ============ ================================ ================================
TM1.c, TM1.d (TopMetal1)    25% to 70%   50.53% (2,626,736.01 um2), pass  50.19% (2,608,886.01 um2), pass
TM2.c, TM2.d (TopMetal2)    25% to 70%   44.09% (2,292,089.14 um2), pass  43.78% (2,275,739.14 um2), pass
Slt.i_TM1, Slt.i_TM2        \-           no marker                        no marker
=========================== ============ ================================ ================================

The area drops by exactly the removed fill. Every other layer's global density
is unchanged (Metal1 45.45% to Metal5 52.68%), and both runs ended with "No DRC
violations detected in the layout". The release 1.1 report reads::

  TopMetal1  Area      = 2608886.01 µm²
  TopMetal1  Density % = 50.19%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Area      = 2275739.14 µm²
  TopMetal2  Density % = 43.78%  [Min = 25.00%,  Max = 70.00%]

The kit's TopMetal filler rules TM1Fil.c, TM1Fil.a1, TM2Fil.c and TM2Fil.a1
(tables ``topmetal1filler`` and ``topmetal2filler``) found nothing on the
release 1.1 GDS.

Checks
------

``scripts/keepout_fill_check.py`` reads a merged GDS and the final DEF and
fails if a shape of any filler layer of the deck's layer table overlaps the
keep-out. It fails on the release 1.0 GDS and passes on that of release 1.1::

  topmetal1 126/22            16092         15293.60
  topmetal2 134/22            14903         14950.00
  keepout_fill_check: FAIL: fill in the keep-out: topmetal1 15293.60 um2, topmetal2 14950.00 um2

  topmetal1 126/22            15735             0.00
  topmetal2 134/22            14576             0.00
  keepout_fill_check: PASS

It also fails without PDK_ROOT, on a DEF without a hard placement blockage and
on a GDS with a TopMetal1 fill piece inside a cell that holds drawn metal.

``flow/topmetal_keepout.py`` was run on altered copies of the TopMetal-filled
GDS:

============================================ ==== ===================================================
Copy                                         Exit Result
============================================ ==== ===================================================
6 x 2 fill array across the west edge, loose 0    10 array pieces and the loose piece removed
TopMetal1 fill piece inside                       (550 um2), own check passed
Metal3 fill piece in the keep-out            1    ``Metal3 fill left in the keep-out: 10.00 um2``
TopMetal1 fill in a cell with drawn Metal1   1    ``TopMetal1 fill left in the keep-out or its
                                                  spacing: 50.00 um2``
blockage made SOFT in the DEF                1    ``... has no hard placement blockage for the
                                                  process monitor``
every drawn TopMetal1 shape deleted          1    ``no drawn TopMetal1 in the keep-out, so the DEF
                                                  may not belong to the GDS``
============================================ ==== ===================================================

No output was written in the failing cases.

Runs
----

``$KIT`` stands for ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout``. Density and DRC
ran with four threads, the fill scripts as in the GDS step::

  python3 flow/topmetal_keepout.py nelson_qm.topmetal.gds nelson_qm.keepout.gds 6_final.def
  python3 flow/metal_fill.py nelson_qm.keepout.gds nelson_qm.metal.gds 6_final.def \
    $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  python3 flow/activ_fill.py nelson_qm.metal.gds nelson_qm.gds 6_final.def
  python3 scripts/keepout_fill_check.py nelson_qm.gds nelson_qm.final.def
  python3 $KIT/tech/drc/run_drc.py --path=nelson_qm.gds --topcell=nelson_qm --density_only --density_thr=4
  python3 $KIT/tech/drc/run_drc.py --path=nelson_qm.gds --topcell=nelson_qm \
    --table=topmetal1filler --table=topmetal2filler --no_density --density_thr=4 --mp=1

====================================== ==================================
Step                                   Run time
====================================== ==================================
TopMetal keep-out                      8 s
Metal1 to Metal5 fill                  4 min 23 s
Activ and GatPoly fill                 8 s
keep-out check                         3 to 4 s
density deck                           5 min 52 s (1.0), 6 min 1 s (1.1)
TopMetal filler rules                  1 min 2 s
====================================== ==================================

Open points
-----------

- The Makefile's GDS rule does not run the step yet. A rule that adds it and
  the check only when ``MONITOR_KEEPOUT_FILL=yes`` gave, under ``make -n``,
  the same commands and prerequisites as the present rule for release 1.0.
- Splitting the 20 arrays into single instances makes the merged GDS 90,606
  bytes larger (105,160,466 against 105,069,860).
- Sign-off's DRC and LVS were not run on the release 1.1 GDS, and its layout
  here is that of release 1.0, without the ECO's changes.
