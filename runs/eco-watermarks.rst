ECO: free-list and grant watermarks (release 1.1)
=================================================

Release 1.1 adds the read registers ``FREE_LOW`` (0x16) and
``OUTSTANDING_HIGH`` (0x17) to the routed database of release 1.0 by an ECO
(interface specification, Registers, Watermarks).

Estimate before the first ECO run
---------------------------------

The estimate comes from the patched RTL's synthesis and from the read data
patch that the ECO stage adds to it. It was written down before the ECO stage
had run on the database. Synthesized alone, the patched RTL has 24,047 logic
cells and 1,872 buffers, against 23,909 and 1,822 for release 1.0 (138 logic
cells more), but a resynthesis moves cells throughout, so the estimate counts
the cones of the new registers instead.

The fan-in cones of the 26 new registers in the patched synthesis hold 168
gates and 194 nets, with 38 inputs from registers of release 1.0
(``flow/eco_cone.py``). The read data register of release 1.0 gets the new
values ORed into its low 13 bits for addresses 0x16 and 0x17: six gates decode
the two reads, two gates a bit merge them, and one inverter serves the one
register bit that resets to one. That gives:

================================ ========= ==========================================
Figure                           Estimate  Made up of
================================ ========= ==========================================
logic cells added                227       26 scan flops, 168 cone gates, 33 read data gates
fill cells added                 about 230 about one new fill cell beside each new cell
fill cells removed               about 340 one to two fill cells under each new cell
cells added (all)                about 460 logic and fill cells added
nets routed anew                 about 295 227 new nets, 38 cone inputs, 13 read data inputs,
                                           about 15 clock, reset and scan enable nets, 2 chain links
cells of release 1.0 moved       0         released cells are locked while new cells are legalized
================================ ========= ==========================================

The goals of the ECO's sign-off configuration are set from this estimate with
half as much again in hand: at most 700 cells added and 450 nets rerouted, and
no cell moved.

The estimate of cells added counted fill cells, which sign-off does not count.
Sign-off measured 246 cells added against the 227 logic cells estimated, so the
goal of 700 sat nearly three times above the figure and could not have caught
twice the estimated logic. The goal is left as released, so that the signed-off
configuration of release 1.1 stays as it was. The levels after it set their
goals from estimates in sign-off's terms with a stated margin
(runs/eco-spares.rst, runs/eco-pool-empty.rst).

The stage
---------

``make ECO=watermarks final-def`` builds release 1.1 under ``build/eco/watermarks``.
A copy of ``rtl/`` and ``tb/`` gets ``eco/watermarks/watermarks.patch``; the copy is
synthesized alone with the release's synthesis script, and ``flow/eco_cone.py``
lists the fan-in cones of the new registers from that netlist, naming each cone
input by the register and pin that drive it. ``flow/eco_watermarks.tcl`` then
works on release 1.0's final database (``build/flow``):

1. creates the cone cells, the 26 registers as scan flops of the same drive, and
   the read data patch, and connects them to the released nets found by
   register name;
2. joins the registers' clock, reset and scan enable pins to nets of the same
   trees as the read data register, with the same polarity and a load to spare,
   and gives the 26 clock pins four new leaf buffers on two nets of the level
   above the leaves, because the leaves near the registers were full;
3. splits every net that the patch takes past eight loads with a buffer;
4. stitches the registers into the nearest link between two ``core_clk`` flops
   (chain 2, between ``u_regs/engine_hold`` and ``u_regs/mem_wdata0[8]``);
5. removes the fill cells, legalizes the new cells with every released cell
   locked and six free sites beside each new cell, repairs setup of the new cells
   with every released cell and net held, puts back each fill cell that no new
   cell overlaps under its own name, and fills the rest of the gaps;
6. removes the wires of the 19 released nets that lost a pin, routes globally
   and in detail, and checks that every net it touched has wires, that no
   released cell moved, and that antennas pass.

The stage takes about 15 seconds and gives the same DEF at 4 and 8 threads.

What was added
--------------

Cells added and removed, from the stage's report (``eco_report.txt``) and
sign-off's frozen check of the ECO run below:

=================================== ====== ===========================================
Cells                               Count  Where
=================================== ====== ===========================================
scan flops ``free_low``,            26     in the read register block, 1,010 to 1,287 um
``outstanding_high``                       in x and 1,040 to 1,281 um in y
cone gates                          168    between the engine's counters and the
                                           registers
read data patch                     33     beside the read data register
clock leaf buffers ``buf_8``        4      among the new registers
fanout buffers                      15     beside the loads they took over
cells added, as sign-off counts     246    (fill cells are not counted)
fill cells removed                  527    under new cells (listed in the stage's report)
fill cells added                    776    in the gaps left beside new cells
released cells moved or resized     0
=================================== ====== ===========================================

The fill cells under new cells are the only released cells removed, because a
new cell can only stand where fill stood. The legalizer moved 171 new cells
across up to 12 rows, 191 um at most, for want of free sites nearer, and the
repair resized 36 new cells and added none. ``doc/layout_eco_watermarks.png``
shows the new cells highlighted.

Nets of the DEF against release 1.0's: 246 new, 72 released nets whose pins
changed (38 cone inputs, the 13 read data inputs, the clock, reset and scan
enable nets that took new pins, the chain link and the nets split for fanout),
and 110 released nets whose wires moved while their pins stayed, where the
router made way for the new ones. Sign-off counts 428 nets rerouted.

Scan chains
-----------

====== ========= =========
Chain  Release   Release
       1.0       1.1
====== ========= =========
0      1,479     1,479
1      1,480     1,480
2      1,480     1,506
3      1,480     1,480
====== ========= =========

The chains differ by 1.8%. The chain order file of the ECO
(``build/eco/watermarks/flow/scan_chains.txt``) and doc/test.rst give the new
order. The scan shift simulation of the ECO's final netlist passes with zero
delays and with the slow and fast corners' SDF.

What failed on the way
----------------------

Each item was found by running the stage or sign-off on its result.

- The scan enable tree had one load to spare near the registers (its nets carry
  inverter pairs, which the first version did not follow), and the nearest
  ``core_clk`` leaves with a free load were 98 to 628 um away. The trees are now
  followed through inverter pairs, a full scan enable net gives one load to a
  new buffer, and the clock gets leaf buffers of its own.
- A gate and a net of the read patch had the same name, which a Verilog reader
  refuses. They are named apart.
- The first ``[frozen]`` table listed the removed fill cells as exceptions.
  Sign-off does not count fill cells, so each exception matched nothing and the
  check failed on them; the list was dropped.
- Nets rerouted, against the goal of 450, counted from the DEF or by sign-off:
  458 when every touched net lost its wires, 477 when nets that only gained pins
  kept them, 458 with two free sites beside new cells, and 428 with four, with
  75 new nets still unrouted (next item). Once those were routed, four free
  sites gave 460, six 433 and eight 435, at four router threads; the stage at
  eight threads gives 428 with six. Free sites let the router reach the new
  pins without moving released wires.
- With an incremental global route, 75 nets on pins of the new registers were
  left without wires, and the detailed router reported no violation. Sign-off's
  parasitics check failed on them. The stage routes globally in full now and
  fails on any touched net without wires. The same 75 nets then had wires and
  still lacked parasitics in sign-off (the names, below), so the unrouted nets
  may have come from the names too; the incremental route was not tried again.
- 15 pins drove more than eight loads: the two read selects (13 each) and
  13 released counter and address flops (9 or 10). Fanout buffers cure them.
- Setup at the slow corner failed by 1.039 ns on 21 endpoints, from
  ``u_engine/outstanding[1]`` through the copied comparator to
  ``outstanding_high[12]``, a ripple of 16 gates on wires stretched by the
  legalizer. Setup repair of the new cells alone, with a 0.3 ns margin, gave
  +0.407 ns in sign-off.
- New register and net names went in without the escapes that the database
  keeps on hierarchy and bit selects. The DEF and netlist then read them as
  buses, and sign-off's timing found 75 nets without parasitics. Names are
  escaped now.
- The routed floorplan check failed on the final DEF, which leaves out the
  keep-out's routing obstructions for the stream-out. The stage also writes the
  DEF with them, for that check.

Sign-off of the ECO
-------------------

``signoff run signoff/nelson_qm_watermarks.toml -j 10 --record`` on the stage's
layout (36 minutes) gave::

  PASS  slack        84 of 84 items passed, 217 s
  PASS  frozen       5 of 5 items passed, 242 s
  PASS  lvs          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nelson_qm_watermarks: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and
placement, and gave cells_added 246, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 428. Equivalence of the final netlist with the
patched synthesis passed for all 5,945 registers, and the comparison with the
patched RTL passed as for release 1.0 (10 of 18,770 compare points rest on
random cycles, the same multiplier bits). The patched bench passed on the RTL
and in gate simulation of both netlists; coverage is 99.5% of lines and 99.0% of
branches, and the mutants 26 of 30 and 19 of 20, with the same five survivors as
release 1.0.

Worst slack of each mode and corner, release 1.0 (release run) against the ECO
(this run), in ns:

======= ======= ============ ============ ============ ============
Mode    Corner  Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
======= ======= ============ ============ ============ ============
func    slow    +0.983       +0.407       +0.192       +0.192
func    typical +1.315       +1.315       +0.094       +0.094
func    fast    +1.443       +1.443       +0.043       +0.043
bist    slow    +0.983       +0.407       +0.192       +0.192
bist    typical +1.315       +1.315       +0.094       +0.094
bist    fast    +1.443       +1.443       +0.043       +0.043
shift   slow    +0.996       +0.991       +0.192       +0.192
shift   typical +4.072       +4.069       +0.094       +0.094
shift   fast    +5.644       +5.643       +0.043       +0.043
capture slow    +0.996       +0.991       +0.192       +0.192
capture typical +4.072       +4.070       +0.094       +0.094
capture fast    +5.644       +5.643       +0.043       +0.043
======= ======= ============ ============ ============ ============

The setup loss in func and bist at the slow corner lies on the new comparator
paths from the engine's counters to the watermark registers. Other figures:

======================== ============ ============
Figure                   Release 1.0  Release 1.1
======================== ============ ============
placed cells             30,998       31,244
cell area                607,985 um2  611,547 um2
wire length              1,991,977 um 2,027,322 um
power, workload          54.93 mW     54.66 mW
static IR drop, VSS      0.177%       0.181%
sign-off clock skew      0.738 ns     0.741 ns
DRC, LVS                 0, 23 of 23  0, 23 of 23
======================== ============ ============

The project's own checks on the ECO's final netlist passed in the same working
tree: the reset check on the patched RTL, the patched synthesis and the final
netlist (no unknown output in 53,204 samples), the scan shift simulation with
zero delays and with SDF at the slow and fast corners, the routed floorplan
check (51.9% utilization) and the hand-off views. Their read-back ran in the
first release run and missed setup at the slow corner by 47 ps against a 25 ps
tolerance. With the hand-off SPEF extracted as sign-off's is, it passed in the
second release run at commit d8cfdb3 (``runs/signoff-release-1.1.rst``,
``runs/handoff-spef.rst``).

Not done: the incremental global route was not tried again after the names
were escaped; the hold of the new registers got no margin of its own beyond
what the released trees give (+0.043 ns stays the worst, on a released path);
the kit's extra DRC rules are left out as for release 1.0.
