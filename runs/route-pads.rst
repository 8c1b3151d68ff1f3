Pad terminals, pad straps and rail straps
=========================================

The first whole sign-off run (``signoff-first.rst``) failed routing and LVS on
the pad ring. Three causes were found in the layout scripts, and the fixes were
judged on the routed layout with ``signoff run --only routing,slack`` and then
``--only lvs,routing,slack,clocks,electrical,antenna,grid,placement``.

Two pins a port
---------------

``place_bondpad`` gives each bond pad a terminal of its own on TopMetal2, and
``place_io_terminals`` then adds one on the pad cell's pin, so every signal port
had two pins. The router's check stopped on them (DRT-0302), extraction needed
connection faults allowed, and sign-off counted 62 ports on TopMetal2 against
the Metal5 limit. ``flow/pad_ring.tcl`` now removes both and gives each signal
port one pin, on the Metal5 shape of its pad cell's pad pin. The bond pad stays
on the net by abutment, and the supply ports keep their bond pad terminals.
Extraction of the routed database then runs without allowing faults (32,922
nets).

Pad straps
----------

The VSS straps of the north and south supply pads are on TopMetal1, and the
core's TopMetal1 stripes run on into the outer ring band. The strap of
``u_pad_vss_n0`` lay over a VDD stripe (the short at 844.8, 1899.3 um), and the
strap vias of ``u_pad_vss_n1`` and ``u_pad_vss_s1`` overlapped the via arrays of
a VSS stripe and of the ring's corner (TV2.a and TV2.b). ``flow/pad_straps.tcl``
now puts each strap in the widest gap between stripes of the other net over its
pad, with 2 um to each, and places its vias only where no via of the grid or
the corner stands, with 1.2 um to each. Where a strap lands on the ring's own
TopMetal1, as at ``u_pad_vss_s1``, that metal's via joins it.

Rail straps
-----------

Metal5 straps were added over every eighth rail of each net (2.2 um, 30.24 um
pitch, three rows apart), as derived in the plan (Power). The grid generator
could not be used for them: with a Metal5 layer in the core grid it found
unconnected channels between the macros (PDN-0179). ``flow/rail_straps.tcl``
draws each strap over its rail, so it ends where the rail ends, at the macro
halos and the keep-out.

Results
-------

=============================== ========================= =========================
Item                            Before (eba5ab8)          After (f370e4e)
=============================== ========================= =========================
router check                    stops, DRT-0302           0 violations
shorts                          1 (VDD to VSS)            0
ports above Metal5              62                        0
TopVia2 overlaps at the straps  55                        0 (own count of the GDS)
open signal nets                0 of 33,454               0
routed standard cells           32,899                    30,988
utilization                     52.1%                     51.6%
worst setup, all modes          +0.696 ns                 see the whole run
worst hold                      +0.057 ns                 see the whole run
=============================== ========================= =========================

The layout at f370e4e also has the new clock trees (``clock-trees.rst``) and
the scan chain tails that the reset clears (``scan-chain-end.rst``). Sign-off's
placement, antenna, grid, electrical, slack (84 of 84), clocks (32 of 32) and
routing (6 of 6) checks pass on it.
