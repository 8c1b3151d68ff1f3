First routed layout
===================

The design at commit d0ef54d (5,910 flops, ``DESC_FIFO_DEPTH`` = 16) was taken
from the netlist to GDS with ``make gds final-def route-picture`` on 4 threads,
and 8 for detailed routing. The flow from the netlist to the routed database
takes under three minutes; the GDS merge takes one more and the metal fill
about ten.

============================ ====================================================
Stage                        Run time
============================ ====================================================
floorplan to placement       29 s, with the scan stitch
clock trees and repair       54 s
global route                 15 s
detailed route               8 s
final DEF and netlist        10 s
GDS merge and seal ring      about 1 min
metal fill                   about 10 min
============================ ====================================================

Scan chains
-----------

The stitch runs after global placement. It walks each clock domain up and down
40 um columns, puts the falling-edge ``u_core/u_spi/miso`` flop at the head of
chain 0, and cuts the order into four chains.

======= ======== ===========================================
Chain   Flops    Clock trees, in shift order
======= ======== ===========================================
0       1,477    spi_sclk (119), arr_clk (1,206), core_clk (152)
1       1,478    core_clk
2       1,477    core_clk
3       1,478    core_clk
======= ======== ===========================================

Two lockup latches join the trees in chain 0. No chain ends on a
synchronizer's first stage, and ``build/flow/scan_chains.txt`` lists the order.
The placed and the routed netlists were both proved equal to the RTL with
``scan_en`` held low (``make equivalence NETLIST=... SCAN=1``)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

In this run placement repair built the ``scan_en`` tree, 1,002 buffers and
inverter pairs of fanout 8 at most, 17 deep. The stitch script now removes them
and builds its own tree by location (commit 5fb8515):

=================== ============== ==========
``scan_en`` tree    Buffers        Depth
=================== ============== ==========
placement repair    1,002          17
stitch script       851            4
=================== ============== ==========

The flow at that commit, with the RTL of the day (5,919 flops), gives chains
of 1,479, 1,480, 1,480 and 1,480 flops, +0.90 ns setup and +0.10 ns hold at
global route and the same 56 router markers, and its placed netlist is proved
equal to the RTL.

Clock trees
-----------

The first tree renamed the ``dep_clk`` inverter to ``u_dep_clk_inv/u_cell_10416``
(a copy made by the inverter repair before the tree) and timing repair sized
``u_spi_clk_mux/u_cell`` down to ``sg13g2_mux2_1``. The clock hook now marks
the 35 kit cells of the clock wrappers as don't-touch before the tree, and both
keep their names and sizes.

The tree builder follows ``core_clk`` through both test clock muxes, so the
``arr_clk`` and ``spi_sclk`` trees below the muxes are balanced against the
core tree, as the shift and capture modes need. Two other ways were tried on
the placed design and dropped:

========================================= ========== ============= =========
Tree (slow corner, placement estimate)    Buffers    core_clk      arr_clk
========================================= ========== ============= =========
through the muxes (kept)                  2,780      2.14-2.98 ns  1.97-2.49 ns
one tree a root net, gated nets on their  2,800      1.98-2.74 ns  2.26-2.65 ns
own, then the roots
one call for root and gated nets          about 2,200 2.14-3.91 ns 1.64-3.00 ns
========================================= ========== ============= =========

A tree a root net leaves the core tree and the ``arr_clk`` tree apart by more
than a nanosecond in the test modes, and the gated branches are not balanced
when they are built in the same call. Setting ``set_disable_timing`` on the
muxes' test inputs did not change what the tree builder traces.

Timing
------

Setup at the slow corner, hold at the fast one, each corner in a session of its
own (``make stage-timing``). Clock tree and global route figures use
placement and global-route estimates; sign-off extracts the final DEF.

===================== ========= ========= ========= ========= ===========
Step                  Mode      WNS (ns)  TNS (ns)  Hold (ns) Overflow
===================== ========= ========= ========= ========= ===========
clock tree            func      +0.823    0         +0.100    -
clock tree            shift     +0.581    0         +0.100    -
global route          func      +0.90     0         +0.10     1 gcell edge
sign-off, routed      func      +0.924    0         +0.068    -
sign-off, routed      shift     +0.836    0         +0.068    -
sign-off, routed      capture   +0.836    0         +0.068    -
===================== ========= ========= ========= ========= ===========

Hold is repaired in the func mode at both corners, then in shift and capture,
because every tree is fed from ``core_clk`` there. No test-mode end missed hold
outright, but the repair added 4 buffers after the tree and 33 after global
route to lift ends inside the 0.1 ns margin.

The flow's own extraction of the routed database reads ``arr_hold`` at
-0.77 ns and ``scan_out[2]`` at -0.03 ns. It counts the metal of each bond pad
and pad pin into the 62 port nets (1.87 pF on ``arr_clk``, whose board driver
then takes 2.15 ns), while sign-off leaves those nets without parasitics. The
port paths of ``stage-timing`` on a routed stage are therefore pessimistic, and
sign-off's figures stand.

Sign-off figures from the routed DEF, with a scratch copy of the configuration
that adds the I/O and bond pad LEFs (see below):

===================== ===============================================
Figure                Value
===================== ===============================================
clock latency         2.63 ns (core_clk, slow corner)
clock skew            0.66 ns
port skew             0.57 ns
clock slew            56 ps
checks passed         slack 84/84, clocks 32/32, electrical 37/37,
                      antenna
===================== ===============================================

Routing and size
----------------

Global route ended with one gcell edge on Metal2 over its adjusted capacity by
one track, in the ``u_rate`` logic (capacity 5, usage 6, free tracks left), with
13% of the tracks in use. Antenna repair at global route added 11 diodes with
a 30% margin, and ``check_antennas`` finds nothing after detailed routing.

======================================= ==================================
Figure                                  Value
======================================= ==================================
cells (no fill)                         32,722
clock tree buffers                      2,926
hold buffers                            237
standard-cell area                      610,760 um2
utilization against the 53% target      51.9% (of 1,177,453 um2)
wire length                             1.996 m
vias                                    265,577
router markers                          56
======================================= ==================================

All 56 router markers are on supply wires of the pad straps: 30 TopVia2 cut
spacing and 25 TopVia2 cut short where the VSS strap of ``u_pad_vss_n1``
overlaps a core VSS stripe's via array (x 1,334 to 1,338 um) and where the
strap of ``u_pad_vss_s1`` overlaps the ring corner's via, and one TopMetal1
short where the VSS strap of ``u_pad_vss_n0`` (x 843 to 863 um) crosses the
core VDD stripe at x 842.6 to 846.6 um. Sign-off's routing check reports that
short as VDD to VSS at (844.8, 1899.3).

GDS and density
---------------

The GDS is merged from the final DEF with the kit's cells, gets the kit's seal
ring at the die edge, the kit's metal fill (without its Activ and GatPoly step)
and tiles of Activ and GatPoly fill outside every cell (``flow/activ_fill.py``).
The kit's density deck (``run_drc.py --density_only``) on the GDS with the
metal fill alone found:

============ ================================================= ==================
Rule         Markers with the kit's metal fill alone           With the tiles
============ ================================================= ==================
AFil.g       global Activ 28.9% (35% at least)                 40.8%, pass
GFil.g       global GatPoly 9.2% (15% at least)                18.8%, pass
AFil.g2      5 windows of 800 um, northeast and southeast      pass
M2Fil.h to   3 to 6 windows each, all in the logic band        unchanged
M5Fil.h      (400 to 2,000 um), under 25% metal
============ ================================================= ==================

The local metal windows are not a fill problem. A trial that put 2 x 2 um
metal tiles, 0.6 um from all metal, between the
routed wires of Metal2 to Metal5 placed only 5,400 to 27,000 um2 a layer in
seven minutes, because the gaps between the wires of the band are narrower than
a tile. The band routes on 13% of the tracks, so those windows need more metal
of the design itself, such as core grid stripes on Metal2 to Metal5, and the
trial was dropped.

Rerun on the current RTL
------------------------

The whole flow was run again at commit eba5ab8, with the RTL of commit 1d24ce2
(5,919 flops), the ``scan_en`` tree of the stitch script and the supplies of
the stitch's cells joined, in 10 minutes from the netlist to the filled GDS.
The committed sign-off configuration, which now names the pad LEFs, read the
final DEF (``--only slack,clocks,electrical,antenna,routing``):

========================= ========= ========= ========= ==========
Figure                    func      shift     capture   Corner
========================= ========= ========= ========= ==========
setup slack               +0.892    +0.696    +0.696    slow
hold slack                +0.057    +0.057    +0.057    fast
========================= ========= ========= ========= ==========

========================= ========== ============ =============
Clock (slow corner)       Mean at    Port         Port skew
                          registers  registers    (limit)
========================= ========== ============ =============
core_clk                  2.84 ns    5            0.07 (0.5) ns
arr_clk                   2.46 ns    35           0.19 (0.5) ns
spi_sclk                  1.50 ns    80           0.55 (1.5) ns
========================= ========== ============ =============

Clock skew is 0.66 ns and the clock slew 55 ps. Slack, clocks, electrical and
antenna pass; routing fails on the same three points as before (the pad strap
short, two pins per port and the port pins on TopMetal2). The layout has 32,899
cells without fill (3,009 clock buffers, 307 hold buffers), 613,336 um2 or
52.1% of the free core, 56 router markers and two gcell edges two tracks over
at global route, and its routed netlist is proved equal to the RTL. The
floorplan check of the routed DEF passes, with chains of 1,479, 1,480, 1,480
and 1,480 flops.

Open points
-----------

- The VDD to VSS short and the 55 via markers of the pad straps, which the
  grid stage must avoid.
- Sign-off's routing check also fails on the bond pad ports: each port has two
  pins (DRT-0302) and 62 port pins lie on TopMetal2, above the Metal5 limit.
- The sign-off configuration named no LEF for the I/O cells and the bond pad
  when this layout was checked, so the timing above comes from a scratch copy
  with those LEFs; commit 5aaeae8 has since added them.
- Local metal density in the logic band (M2Fil.h to M5Fil.h) is not passed.
- The clock trees take about 3,000 buffers (9% of the cells) and 2.8 ns of
  latency, because the tree builder balances the ``arr_clk`` and ``spi_sclk``
  trees against ``core_clk`` through the test clock muxes.
- Global route leaves one or two gcell edges over by a track or two.
- DRC, LVS, IR drop and power were not run on this layout.
