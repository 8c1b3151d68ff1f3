Floorplan and power grid
========================

The floorplan, the power grid and the placement were first built on a
stand-in for ``qm_core`` (not committed) that had the fixed ports, the seven
macro wrappers at their instance paths, the clock muxes, the ``dep_clk``
inverter and about 3,000 cells of logic. The pad ring, the macro positions and
the grid do not depend on the logic, so the decisions below carry over to the
design. Timing and utilization of that stand-in mean nothing and are not
recorded.

Die and core
------------

Twenty 80 um pads, two 180 um corner cells, the 70 um bond pads and the
70 um seal ring offset give the pad-limited side of 2,240 um. The kit's pads
were checked in pairs with the kit's DRC deck, each supply pad abutting each
pad type on both sides. Abutting VDD and IOVDD pads break two rules at the
seam, and the same pairs with a 1 um or a 2 um I/O filler between them are
clean.

========================= ================ =================== ==============
Seam                      Cnt.b markers    TV2.b markers       With a filler
========================= ================ =================== ==============
IOVDD beside IOVDD        222              44                  clean
IOVDD beside VDD          166              44                  clean
VDD beside VDD            166              92                  clean
IOVDD beside IOVSS        82               0                   clean
IOVDD beside VSS          82               0                   clean
IOVDD beside an input     41               0                   clean
========================= ================ =================== ==============

Every pad therefore keeps a 2 um gap to its neighbours and a 1 um gap to the
corner cells, filled with ``sg13g2_Filler400`` and ``sg13g2_Filler200``. A side
is 20 x 82 um = 1,640 um between the corners, and the die is 2,280 um square.

The core is 1,450.08 x 1,451.52 um at (415.2, 415.8), a whole number of
0.48 um sites and 3.78 um rows, centred in the 1,640 um inside the pads. The
plan's first estimate of 1.45 mm holds until synthesis gives the cell area.
The core ring lies 20 um off the core, with two 10 um bands 4 um apart, which
leaves 51 um between ring and pads for the pad signals.

Macros
------

``flow/macro_place.tcl`` places the macros flush with the core edges, with
20 um (two halos) between the link banks, and centres ``u_conn`` between
``u_act`` and the keep-out, which leaves 89 um channels on both sides of it.
It tries both quarter turns for ``u_rm`` and keeps the one whose signal pins
lie on the west edge::

   [INFO FLW-0921] u_rm in R90 has its pins on edge E
   [INFO FLW-0921] u_rm in R270 has its pins on edge W

DEF R90 turns counterclockwise and puts the bottom pin row on the east side,
so ``u_rm`` stands in R270. With the links 20 um apart, 106 um of channel
remain in front of the part of ``u_rm``'s pin edge that faces ``u_link3``.

Power grid
----------

The first grid had Metal5 straps over the whole core, as the plan lists. The
grid generator then stopped::

   [WARNING PDN-0178] Remaining channel (415.2000, 1239.6200) - (1865.2800, 1255.1800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs along the rails, so a Metal5 strap of one net lies over whole
rails of the other and blocks their stacked vias to TopMetal1. The core grid
now has Metal1 rails with TopMetal1 and TopMetal2 straps, and Metal5 straps
lie over the upright macros only, at a 30.24 um pitch across their Metal4
supply pins. ``u_rm`` is turned, its Metal4 pins run east to west, and
TopMetal1 straps at 15.12 um cross them.

The grid generator joins the ring to the pad rails only on the east and west
sides, because a north or south strap would have to cross the pads'
innermost rail (VSS on TopMetal1). Eight of the ten core supply pads reached
the ring only through the pad rails. ``flow/pad_straps.tcl`` adds a TopMetal2
strap from the outer (VDD) band to each north and south VDD pad and a
TopMetal1 strap with a via array from the inner (VSS) band into each VSS
pad's rail. The corner pads of the south side lie beyond the inner band of a
ring 6 um off the core, which moved the ring to 20 um.

=========================== =============== ===============
Check                       First grid      Final grid
=========================== =============== ===============
grid generation             PDN-0179        clean
supply pads joined directly 2 of 10         10 of 10
check_power_grid VDD, VSS   not reached     connected
=========================== =============== ===============

Checks
------

``make check-floorplan-broken`` runs the floorplan check on the placed DEF
with ``tests/cases/floorplan_broken.tcl``, which turns ``u_rm`` to R90, swaps
two west pads and puts a cell and a Metal3 wire into the keep-out. The check
fails on each::

   FAIL: pads on side W are
   FAIL: macro u_core/u_rm/u_mem has its pins on edge E, not W
   FAIL: 1 instances in the keep-out
   FAIL: 1 signal wire segments in the keep-out

``make ci-place`` failed as intended on a constraint file with an unknown
port (``STA-0366`` and ``STA-0471`` in the netlist log) and on the
stand-in's unconstrained endpoints.

Not checked here: IR drop (no power figure yet), routing of the pad signals
through the channels, and DRC of the pad straps and fillers in the merged
GDS.
