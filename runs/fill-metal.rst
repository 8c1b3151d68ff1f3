Metal density of the logic band
===============================

The kit's density rules ask at least 25% of Metal(n) and its fill in every
window of 800 x 800 um, stepped by 400 um (M1Fil.h to M5Fil.h). The first whole
run missed them in the logic band on Metal2 to Metal5, with the kit's metal fill
of 1 x 1 um tiles 1.5 to 2 um apart. Three attempts followed, each judged by
sign-off's DRC on the routed layout of f370e4e.

Attempts
--------

1. Metal5 straps over the rails (``flow/rail_straps.tcl``, plan, Power): 14.6%
   of Metal5 in the rows. With the kit's fill the whole run at b1024c3 found no
   Metal5 window under 25% (before: 6), and Metal2, Metal3 and Metal4 still
   short in 5, 4 and 3 windows.
2. Fill sized to the gaps (``flow/metal_fill.py``): the free area of each layer
   (inside the seal ring, 0.42 um from drawn metal, clear of TRANS, nofill,
   slits and the process-monitor keep-out) is cut across the routing direction
   into pieces of at most 5 um, 0.6 um apart, and cut along it where still
   wider. Pieces narrower than 1 um or under the minimum area are dropped, and
   each 100 um tile keeps only as many pieces as bring it to 42.5%, halfway
   between the window minimum and the global maximum, chosen by an ordered
   dither so that the kept pieces spread evenly. The kit's filler now adds only
   TopMetal fill. The script checks its own result for width, space, largest
   width, area, spacing to metal, keep-out, TRANS and the drawing grid, and
   stops on any fault.
3. Metal4 and Metal3 straps in the band were not needed after attempt 2 and
   were not tried.

The first DRC run of attempt 2 (``signoff --only drc,lvs`` at 23:38) passed
every density rule and LVS, and found 18 Metal1 fill shapes off the 5 nm
drawing grid beside the slanted metal of the pad ring's northeast corner
(metal1_filler_Offgrid). Such pieces are now dropped: only rectilinear pieces
with every vertex on the grid are kept.

Worst windows
-------------

Coverage of drawn metal and fill in the three worst windows of each layer, as
the fill script measures them on the layout of f370e4e (window origin in um).
Before, sign-off's deck reported only which windows were under 25%.

======= ============================== ================================================
Layer   Before (kit fill)              After (own fill)
======= ============================== ================================================
Metal1  none under 25%                 38.2% (1200,1200), 40.9% (800,1200), 41.0% (1480,1200)
Metal2  5 windows under 25%            35.0% (800,800), 35.2% (1200,1200), 35.7% (400,800)
Metal3  4 windows under 25%            33.4% (800,800), 34.0% (400,800), 37.1% (400,400)
Metal4  3 windows under 25%            36.8% (800,800), 37.8% (400,800), 40.6% (800,400)
Metal5  none under 25% (6 before the   40.3% (800,800), 40.7% (400,800), 40.7% (800,400)
        rail straps)
======= ============================== ================================================

The most filled window of any layer is 56.4% (Metal4), under the kit's
maximum of 75%, and the global coverage lies between 41.5% and 52.7%. The step
takes about five minutes on two threads. Fill is in the GDS only: sign-off's
timing extracts the DEF, which has no fill, so the fill's capacitance is not
in any slack figure.
