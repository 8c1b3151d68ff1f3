Metal density of the logic band
===============================

The kit's density rules ask at least 25% of Metal(n) and its fill in every
window of 800 x 800 um, stepped by 400 um (M1Fil.h to M5Fil.h), at most 75% in
any window (M1Fil.k to M5Fil.k) and 35% to 60% over the whole chip (M1.j, M1.k,
Mn.j, Mn.k). The first whole run missed the window minimum in the logic band on
Metal2 to Metal5 with the kit's metal fill, whose 1 x 1 um and 3.5 x 3.5 um
tiles, 1.5 to 2 um apart, rarely fit between the band's wires. Three attempts
followed, each judged by sign-off's DRC on the routed layout of f370e4e.

Attempts
--------

1. Metal5 straps over the rails (``flow/rail_straps.tcl``, plan, Power): 14.6%
   of Metal5 in the rows. With the kit's fill the whole run at b1024c3 found no
   Metal5 window under 25% (before: 6), and Metal2, Metal3 and Metal4 still
   short in 5, 4 and 3 windows.
2. Fill sized to the gaps (``flow/metal_fill.py``). The free area of each layer
   lies inside the seal ring, 0.42 um (MFil.c) from drawn metal, 0.6 um from
   existing fill, 1.0 um (MFil.d) from TRANS, and clear of nofill, slits, NoMetFiller and
   the process-monitor keep-out (the final DEF's hard placement blockage, grown
   by MFil.c). It is opened by the minimum width, cut across the routing
   direction into lengths of 5 um (MFil.a2) and cut along it where still wider,
   so that every piece fits in a 5 x 5 um box, as the deck's MFil.a2 check asks.
   Pieces are 0.6 um apart and at least 2 um wide and 4 um2 in area. Each 40 um
   tile keeps only as many pieces as bring it to 42.5%, halfway between the
   window minimum and the global maximum, chosen by an ordered dither so that
   the kept pieces spread evenly. The kit's filler now adds only TopMetal fill.
3. Metal4 and Metal3 straps in the band were not needed after attempt 2 and
   were not tried.

Every value comes from the kit's rule file at run time. That file still holds
the filler width and space of an older rule set (MFil_a1 2.0 um, MFil_b 0.6 um)
where the layout rules (Rev. 0.4, section 5.18) now give 1.00 and 0.42 um. The
larger values are used, since they meet both. The thinning is needed because
the pieces alone, unthinned, overfill the chip: a trial with thinning off, on
the layout before the rail straps, reached 62.6% to 70.4% global coverage on
Metal3 to Metal5 and 76.4% in the Metal5 window at (800, 1480).

The script checks its own result on each layer for width, space, largest width,
area, spacing to drawn metal, keep-out, TRANS and the drawing grid, and the
window and global maxima, and stops without writing on any fault. On a copy of
the TopMetal-filled layout with four Metal3 fill shapes added (6 x 6 um, 1 x
1 um, one in the monitor keep-out and one 0.2 um from a wire) it stopped with::

  metal_fill: Metal3 width: 2; Metal3 largest width: 1; Metal3 area: 1; Metal3 space to metal: 2; Metal3 keep-out: 1

The first DRC run of attempt 2 (``signoff --only drc,lvs``) passed every
density rule and LVS, and found 18 Metal1 fill shapes off the 5 nm drawing grid
beside the slanted metal of the pad ring's northeast corner
(metal1_filler_Offgrid). Such pieces are now dropped: only rectilinear pieces
with every vertex on the grid are kept.

Worst windows
-------------

Coverage of drawn metal and fill in the three worst windows of each layer, on
the sealed layout of f370e4e (``build/flow/nelson_qm.sealed.gds``, with the rail
straps), window origin in um. Before is the kit's fill of Metal1 to Metal5,
after is the GDS step's chain on the same copy.

======= ======================================= ======================================= ============= =============
Layer   Before (kit fill)                       After (own fill)                        Global,       Most filled
                                                                                        before to     window, before
                                                                                        after         to after
======= ======================================= ======================================= ============= =============
Metal1  28.9% (400,800), 29.5% (1200,800),      38.2% (1200,1200), 40.9% (800,1200),    43.7 to 45.5% 50.3 to 48.3%
        29.8% (800,800)                         41.0% (1480,1200)
Metal2  14.0% (800,800), 15.3% (400,800),       35.0% (800,800), 35.2% (1200,1200),     39.1 to 41.5% 46.5 to 43.8%
        18.5% (1200,800), 5 under 25%           35.7% (400,800)
Metal3  17.0% (800,800), 17.6% (400,800),       33.1% (800,800), 34.0% (400,800),       47.3 to 51.1% 55.7 to 55.5%
        21.5% (1200,800), 4 under 25%           37.1% (400,400)
Metal4  16.7% (400,800), 17.1% (800,800),       36.8% (800,800), 37.8% (400,800),       48.0 to 52.7% 56.9 to 56.4%
        21.0% (1200,800), 3 under 25%           40.6% (800,400)
Metal5  26.4% (800,800), 26.7% (400,800),       40.3% (800,800), 40.7% (400,800),       48.2 to 52.7% 54.7 to 55.7%
        28.2% (800,400)                         40.7% (800,400)
======= ======================================= ======================================= ============= =============

No window stays under 25%. The after column is the fill script's own log, and
the kit's density deck (``run_drc.py --density_only``) on the filled copy
reported no marker, with global coverage of 45.45%, 41.48%, 51.13%, 52.75% and
52.68%. The before column is the kit's density deck on the copy filled by the
kit's ``filler.py -rd no_activ``, run with MFil_h raised to 1.0 in a copy of the
PCell library's rule file, so that every window is reported with its coverage.
The kit's metal filler rules (``run_drc.py --table=metalnfiller``, MFil.c and
MFil.a2) found nothing on the filled copy.

Runs
----

All runs on copies in ``build/fill_work`` with two threads, the fill chain as
the GDS step runs it::

  PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
    -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=topmetal.gds -rd no_activ -rd no_metal sealed.gds
  python3 flow/metal_fill.py topmetal.gds metal.gds 6_final.def $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  python3 flow/activ_fill.py metal.gds final.gds 6_final.def
  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=final.gds --topcell=nelson_qm \
    --table=metalnfiller --density_thr=2 --mp=1
  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=final.gds --topcell=nelson_qm \
    --density_only --density_thr=2

and for the before column, with ``every_window.json`` a copy of
``sg13g2_tech_mod.json`` whose MFil_h is 1.0::

  PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
    -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=kit_metal.gds -rd no_activ sealed.gds
  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=kit_metal.gds --topcell=nelson_qm \
    --density_only --density_thr=2 --drc_json=every_window.json

====================================== ==========================================
Step                                   Run time
====================================== ==========================================
kit's Metal1 to TopMetal2 fill         6 min 23 s (before only)
kit's TopMetal fill                    7 s
``flow/metal_fill.py``                 4 min 15 s to 5 min 18 s, Metal1 about 3 min
``flow/activ_fill.py``                 8 s
metal filler rules (MFil.c, MFil.a2)   4 min 3 s
density deck                           8 min 6 s (45 min with every window listed)
====================================== ==========================================

Fill is in the GDS only: sign-off's timing extracts the DEF, which has no fill,
so the fill's capacitance is not in any slack figure.

Open points
-----------

- The kit's TopMetal1 and TopMetal2 fill does not know the process-monitor
  keep-out and still fills it (15,294 and 14,950 um2 of the 62,500 um2 on the
  filled copy). Metal1 to Metal5, Activ and GatPoly have no fill there.
- With the layout rules' filler width and space (1.0 and 0.42 um) the worst
  band windows of Metal2 and Metal3 would have room for about 46% before
  thinning, against 35% now, and would reach the 42.5% target. The rule file's
  older values were kept.
- Metal1 takes most of the step's time, in the merge of the standard cells'
  Metal1 and the free-area boolean.
