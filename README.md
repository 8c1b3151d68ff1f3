# Nelson-QM

Nelson-QM is the queue manager of a two-chip ATM switch core: an eight-port OC-12
available-bit-rate queue manager in IHP SG13G2 at 106 MHz. The companion cell-memory chip
keeps the cells. Nelson-QM receives a six-word descriptor for every arriving cell, keeps one
linked queue per connection over 4,096 buffers, schedules departures per output port with
OC-12 pacing, computes explicit rates for ABR connections, and sends a six-word descriptor
for every departing cell. It is one flat chip, `nelson_qm`, with seven SRAM macros, about
31,000 standard cells and 80 pads.

<img src="doc/layout.png" width="320" alt="routed layout">

The routed chip: north row `u_act` and `u_conn` with the process-monitor keep-out in the
northeast corner, south row `u_link0` to `u_link3`, `u_rm` turned in the southeast corner,
logic in the central band, 80 pads with bond pads and seal ring.

Release 1.0 (commit 1c61cce) is **signed off**: `make signoff SIGNOFF_OPTIONS=--release`
from a clean checkout gave SIGNOFF PASS, and every own check of the project passed
(runs/signoff-release.rst). Release 1.1 (commit d8cfdb3) adds two watermark registers by a
functional ECO on release 1.0's routed database and is **signed off**: its release run gave
SIGNOFF PASS for both releases, and every own check passed on both
(runs/signoff-release-1.1.rst). Release 1.2 (commit 2bb9a02) adds 540 spare cells to
release 1.1's layout and then a pool-empty interrupt, a new `ID` version and an `irq` reset
fix through those spares in metal and via layers alone, and is **signed off**: its release
run gave SIGNOFF PASS for release 1.0, release 1.1, the spare base and release 1.2, and
every own check passed on all four (runs/signoff-release-1.2.rst). Release 1.3 (commit
c86b0c8) is a 120 MHz speed grade of release 1.2's function, synthesized as a whole and laid
out afresh in the same package and pinout, and is **signed off**: its release run gave SIGNOFF
PASS for the grade and for releases 1.0, 1.1, the spare base and 1.2, rebuilt to their
released final DEFs, and every own check passed on all five (runs/signoff-release-1.3.rst).
Release 1.4 is a low-power respin of release 1.2 at 106 MHz in the same package and pinout,
with 135 more clock gates: on the workload's steady traffic it draws 56.90 mW, 11.43 mW of
it in the core, against release 1.2's 76.78 and 31.35 mW. Release 1.4 (commit 92180ac) is
**signed off**: its release run gave SIGNOFF PASS for the respin and for releases 1.0 to 1.3,
the five released levels rebuilt to their released final DEFs, and every own check passed on
all six (runs/signoff-release-1.4.rst).
Release 1.5 is one die for both board clocks: release 1.4's gated design with a `CORE_CLOCK`
meter, a new `ID`, `scan_out` held low outside test mode and the scheduler's active-list
links mended, laid out once at 8.33 ns and signed off on the same final DEF, GDS and netlists
as `nelson_qm_lp106` (9.43 ns) and `nelson_qm_lp120` (8.33 ns). Release 1.5
(commit bf0582f) is **signed off**: its release run gave SIGNOFF PASS for both die levels and
for releases 1.0 to 1.4, the six released levels rebuilt to final DEFs byte for byte those of
release 1.4's commit, and every own check passed on all eight (runs/signoff-release-1.5.rst).
The GDS files of those release commits break the kit's rule GFil.j in their Activ and
GatPoly fill, and its rule TM2.bR between the core ring's two TopMetal2 bands, which lay
4 um apart. Every level is now built with the fill of commit d781c40 and with those bands
5 um apart (commit 0dff3fb). The final DEFs of release 1.0 and the 120 MHz grade built from
0dff3fb differ from those built from 616cc28 only in supply shapes on TopMetal1 and
TopMetal2, with cells and signal wires unchanged (the other levels were not compared; the
ring is laid by the same script on every level). The release run
of commit ec51f7d gave SIGNOFF PASS on all eight levels with every own check passing, the
TopMetal2 check among them (runs/signoff-topmetal2.rst); the GDS and final DEF to hand off
for any level are ones built from ec51f7d or later.

## Targets and results of release 1.0

RTL frozen at commit 1d24ce2. Layout from the flow of commit f370e4e (the flow scripts have
not changed since; later commits add the fill step, checks and documents). Figures come
from the whole sign-off run of the release (runs/signoff-release.rst, commit 1c61cce) unless
a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 106 MHz (9.43 ns), slow corner, 5% OCV, 3% uncertainty | setup and hold met in func, bist, shift and capture at the slow and fast corners (84 of 84) | release run |
| worst setup | no negative slack | +0.983 ns | release run |
| worst hold | 50 ps uncertainty, fast corner | +0.043 ns | release run |
| departure bus | valid 3.0 ns before and 1.5 ns after `dep_clk`, 10 pF | met in the port budgets of the slack and clocks checks | release run |
| throughput | at least 11.7 Mcells/s | 11.783 Mcells/s (workload run) | release run |
| paced throughput | at least 11.30 Mcells/s | 11.309 Mcells/s (paced run) | release run |
| BIST | under 40,000 cycles, pass or fail per macro over SPI | 10,277 cycles; each of the seven macros' faults read as its own fail bit | release run, runs/bist-fault.rst |
| RM departure word | in the departure FIFO within 8 core cycles of the pick | 8 cycles at worst (bist, drops, rm_rewrite runs) | runs/rm-latency.rst |
| size | about 31,000 cells (estimate) | 25,795 synthesized; 30,998 placed (sign-off's count: no fill, decap or tap cells), `DESC_FIFO_DEPTH` = 16 | release run |
| utilization | 53% of core less macros, halos and keep-out, within 1.5 points | 51.6% routed | release run (routed floorplan check) |
| die | square, 80 pads, at most 5,198,400 um2 | 2.28 x 2.28 mm (5,198,400 um2), core 1.450 x 1.452 mm | release run |
| layers | signals on Metal1 to Metal5 | 0 nets above Metal5 | release run |
| IR drop | 3% per core rail | 0.17% on VDD, 0.18% on VSS, fed at the pads | release run |
| scan | four chains within 5% | 1,479 / 1,480 / 1,480 / 1,480 flops; shift simulation passes zero-delay and with SDF at the slow and fast corners | release run, runs/scan-chain-end.rst |
| clock trees | (plan) | 1,250 tree cells, core_clk insertion 2.03 ns at the slow corner | runs/clock-trees.rst |
| coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | release run |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | release run |
| power | (figure only) | 54.9 mW on the workload run, typical corner (27.3 mW in the pads, 7.7 mW in the clocks) | release run |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst) and its review table
(doc/design_review.rst); the RTL of every unit at full size with all seven macros and the
80-pad ring, frozen at 1d24ce2; the testbench (twelve runs, with coverage and mutants over
their bars); the protocol models (model/README.rst); synthesis and equivalence of every
netlist with the RTL; constraints for the four modes; floorplan, power grid with Metal5
straps over the rails, scan stitching, clock trees, routing, metal and device fill and a
GDS with seal ring; every check of the sign-off command; the project's own reset, scan
shift, floorplan, RM latency, BIST fault and hand-off checks; the hand-off views; the kit's
extra filler rules on the whole die of every level (`make extra-rules`); the space beside
wide TopMetal2 (rule TM2.bR) on the whole die of every level (`make wide-space`).

Releases 1.1 and 1.2 close the same items on their own levels, with their patches, stages
and sign-off configurations. For release 1.2 the spare base (540 spare cells) and the metal
change are closed as given under Release 1.2. The 120 MHz grade (release 1.3) closes the same
items as release 1.0 at 8.33 ns on its own level `nelson_qm_120`: its patch, constraints,
flow settings, layout with spare groups, sign-off and own checks. The low-power respin
(release 1.4) closes them on `nelson_qm_lp`, with its power goals on the steady-traffic
window, the clock gate probes and the RM latency and BIST fault checks on its RTL. The die
(release 1.5) closes them on `nelson_qm_lp106` and `nelson_qm_lp120`, one layout at both
clocks, with the power goals of each clock, the check that `scan_out` stays low in operation,
and CI through placement of the die. CI runs the early sign-off on every level, on the
placed DEF for release 1.0 and the die and on the synthesized netlist for the other five
levels. The slack check of a metal-only stage (`make ECO=NAME eco-slack-check`, runs/eco-slack-check.rst) is closed;
release 1.2 fails it, which is that release's known result (below).

Open: nothing is listed in signoff/pending. Release 1.5 is signed off, with the items listed
under Release 1.5 left open. The release state of each level is given in its own section
below. The kit's extra rules other than its filler rules are judged on two windows of release
1.0's die (655,400 um2, 12.6% of it), where no marker lies more than 3 um inside a window
(each placed at the sample instance that the report gives for its cell), and nowhere else: the whole extra deck on the whole die had not ended after 1 h 46 min and
was stopped (runs/fill-activ-gatpoly.rst).

Known weaknesses, not failures of any check:

- The kit's main deck, as the sign-off command runs it, does not find rule TM2.bR between
  two TopMetal2 lines that are both wider than 5 um (KLayout shields the check, since an
  edge of the one lies in both of its inputs; runs/topmetal2-wide-space.rst), so the
  sign-off passed every level with the core ring's bands 4 um apart. `make wide-space`
  measures that rule on the whole die of every level. The deck states the space beside wide
  metal on Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) in the same form; those rules are
  judged on the database's wires, supply wires included, by the sign-off's routing check
  with the technology LEF's spacing tables, which carry the same figures, and not on the
  shapes that only the GDS holds (the kit's cells, pads, macros and seal ring); no check of
  the project's own measures them.
- Four mutants of the sign-off draw survive the bench (runs/mutant-tests.rst). Two showed
  no difference at any output in bounded proofs (30 and 6 cycles), which are not full
  proofs. One only delays `arr_hold` by one `arr_clk` cycle when a hold starts, which the
  specification does not bound, and one showed no difference at the pins for any legal
  `rst_n` pulse that was tried. The fifth survivor, a BIST fail flag held clear, is caught
  by `make bist-fault`, outside the sign-off bench.
- The RM latency and BIST fault checks reach inside the design, so they run on the RTL in
  the simulator only, not on the netlists and not inside the sign-off bench.
- Hold slack is +0.043 ns at the fast corner, the smallest margin of the chip.
- No test patterns were generated; the scan chains are checked by shift simulation only
  (doc/test.rst).
- Release 1.1: setup margin +0.407 ns on the ECO's comparator paths, copied from the patched
  synthesis as a ripple compare and repaired for the new cells alone; the bench's check of
  `FREE_LOW` under traffic allows one buffer, where a slot may count its grant ahead of its
  departure. Release 1.2's bench adds restarts in the sweep, in the discard window after a
  grant reset and during a BIST march; a restart in the few cycles of the grant reset write
  itself reads the same at the pins as one in the sweep (4,096 and 0), so it is not told
  apart there.
- Release 1.2: setup margin +0.128 ns on release 1.1's comparator from `free_count[1]`,
  whose net took a load of the change over about 300 um; the change's own paths have more
  margin. Releases 1.0 and 1.1 hold `irq` high at a pin reset until the second `core_clk`
  edge (an erratum in doc/interface.rst, Resets). The bench's runs take 46 s against the
  40 s that the design file asks for.
- Mutants of release 1.2's sign-off draw: 27 of 30 caught (19 of 20 in control logic); the
  survivors lie outside the register block (runs/eco-pool-empty.rst).
- Release 1.2 fails the slack check of a metal-only stage: 29 nets that the stage touched
  lose more than 0.100 ns on some released path, `free_count[1]` among them (366 ps on its
  path to `free_low[5]`; the 266 ps of its record is the difference of the worst slacks). The
  check times one path an endpoint, func only, slow corner for setup and fast for hold, and
  no real metal change has yet been seen to pass it (runs/eco-slack-check.rst).
- Release 1.3 (120 MHz grade): hold +0.068 ns at the fast corner is the smallest margin; the
  bench's runs take 44 s against the 40 s of the design file; the same four mutants survive
  as in release 1.2; no figure of the flops' resolution time is known, so the synchronizers'
  failure rate at 8.33 ns (about 7.5 ns of settling against 8.6 ns) is not derived.
- Release 1.4 (low-power respin): hold +0.059 ns at the fast corner is the smallest margin;
  the bench's runs take about 68 s in the sign-off bench against the 40 s of the design file
  (the reset_soft run gained 18 engine holds); with the gate of `CNT_DISCARDS` held shut the
  whole bench still passes, since its discard check has no lower bound (runs/lp-gate-probes.rst,
  design review L11); four mutants of the draw survive, two equivalent, one latency only and
  one caught by the BIST fault check (runs/lp-mutants.rst); `scan_out` pads follow their
  chains' tail flops in operation, which cost up to 0.49 mW on one layout (runs/lp-power.rst);
  the pad margins of doc/integration.rst were not measured again on the respin's layout.
- The RM latency and BIST fault checks ran on the 120 MHz grade's RTL at 8.33 ns and pass
  (runs/grade-120-bench.rst); CI runs them on the grade, the respin and the die.
- Releases 1.0 to 1.4 write an active-list link through a stale tail register when a port's
  list is empty: after a reset with connection 0 in use, or after a connection moves to
  another port across a hold, another port's list can lose connections and send buffers on
  the wrong port (doc/interface.rst, Departures; runs/die-list-link.rst). Only the die of
  release 1.5 is mended; the released levels stay as signed off.
- Release 1.5 (die): hold +0.091 ns at the fast corner is the smallest margin; the sign-off
  bench allows at most twelve runs, so the list rounds share the same_slot run; six mutants
  of the die's draw survive (11, 12, 18, 31, 95 and 108), each the same change as a survivor
  of release 1.4's draw (10, 11, 17, 29, 95 and 108 in runs/lp-mutants.rst: two equivalent by
  argument, one latency only, one caught by the BIST fault check, two masked), with bounded
  proofs of two in runs/die-mutant-proofs.rst.

## Hand-off views

`make handoff` writes into `build/handoff/`: the GDS with seal ring and fill (the one that
sign-off reads), a LEF abstract of the chip, the final Verilog netlist with the pad cells,
SPEF (extracted from the signed-off DEF as sign-off extracts it, runs/handoff-spef.rst) and a
func-mode Liberty model at the slow, typical and fast corners, and the SDC of each mode. `make handoff-check` loads each view in a fresh session and times the netlist with
each corner's SPEF and each mode's SDC against sign-off's slack (within 25 ps;
runs/handoff.rst). `make signoff` builds and checks them too. The pad list is doc/pads.rst
(generated by `make pads`), the test description doc/test.rst, and the integration notes
doc/integration.rst, with the margin of each bus at the pads at the slow and fast corners
(`make pad-margins`, runs/pad-margins.rst). runs/clock-skew-signoff.rst names the sinks
behind sign-off's clock skew figure of 0.738 ns: a scan lockup latch's falling edge against
a rising-edge flop, with no timing path between them.

## Fill and layout rules that the sign-off's deck does not judge

Every level's GDS gets its Activ and GatPoly fill from `flow/activ_fill.py` as one pattern:
3.4 um Activ:filler squares on a 4.4 um grid, crossed by 2.2 um GatPoly:filler strips that
end 0.5 um past the last square, beyond the 0.18 um end cap of the kit's rule GFil.j. The
GDS of releases 1.0 to 1.5 as built from their release commits has Activ and GatPoly fill
from two independent grids and breaks GFil.j (35,857 markers on release 1.0's die); the GDS
of every level built from commit d781c40 on has the pattern above and none, from the same
final DEFs. Activ density is 40.14% and GatPoly 18.62% on release 1.0's die (the kit's
density deck, 35% and 15% at least; runs/fill-activ-gatpoly.rst). The sign-off command's
layout checks (main rules, density, LVS) passed on every level's new GDS in the release run
of cd907d9 (runs/signoff-fill.rst).

The sign-off command runs the kit's main rules on every level, and leaves the kit's extra
rules out of a release of this size. `make extra-rules` (one of every level's own checks in
`make signoff`) runs the kit's extra deck, unchanged, on the layers of the GDS that the deck's
filler rules read, flattened, so the filler rules (AFil, GFil, MxFil and TMxFil) judge the
whole die in about 10 seconds; `EXTRA_RULES_SCOPE=whole` runs the whole deck, and
`EXTRA_RULES_WINDOW="X0 Y0 X1 Y1"` a window of the die. `make fill-rules`, in CI, shows the
check passing on a small layout filled by the fill script and failing on GFil.j when its
GatPoly strips are moved 0.4 um.

The core ring's bands are 10 um wide. The TopMetal2 bands (north and south) are 5 um apart,
as the kit's rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than
50 um; the TopMetal1 bands (east and west) are 4 um apart. The kit's main deck, as the
sign-off command runs it, does not find TM2.bR between two such wide lines (it passed every
level with the TopMetal2 bands 4 um apart, two markers a level), so `make wide-space`, one of
every level's own checks in `make signoff`, measures the rule by the kit's figures on
TopMetal2 flattened over the whole die in about 3 seconds. `make wide-space-case`, in CI,
shows it passing on a small good layout and failing with four markers on a bad one
(runs/topmetal2-wide-space.rst).

## Release 1.0

Release 1.0 is commit 1c61cce. Its `make signoff SIGNOFF_OPTIONS=--release`, run from a
clean checkout with an empty `build/`, gave SIGNOFF PASS (30 checks pass; frozen, rebuilt,
levels and faults have nothing to judge) and passed the reset check, the scan shift
simulations, the routed floorplan check and the hand-off read-back. The kit's extra DRC
rules are not part of a release run above 10,000 cells. Every figure in the table above
comes from that run or names its own run.

## Release 1.1

Release 1.1 adds the read registers `FREE_LOW` (0x16), the lowest `FREE_COUNT`, and
`OUTSTANDING_HIGH` (0x17), the highest `OUTSTANDING`, each since its last write or pin reset,
watched only while the engine runs (doc/interface.rst, Watermarks). It is made as an ECO:
release 1.0's RTL, bench and flow stay as released and locked, and `make` still rebuilds
and signs off release 1.0 as before. The RTL and bench change is `eco/watermarks/watermarks.patch`,
which make applies to a copy in `build/eco/watermarks`; the copy is synthesized alone, and
`flow/eco_watermarks.tcl` adds the new cells to release 1.0's routed database, stitches the
new registers into scan chain 2 and routes the touched nets (runs/eco-watermarks.rst). Its
sign-off configuration is `signoff/nelson_qm_watermarks.toml`, with a `[frozen]` table on
release 1.0's final DEF and its own goals.

<img src="doc/layout_eco_watermarks.png" width="320" alt="new cells of release 1.1">

The new cells (highlighted) in the read register block, without wires.

| Figure | Goal | Measured |
|---|---|---|
| cells added | at most 700 (estimated 460 with fill before the first run) | 246 (fill cells not counted; 527 fill cells removed under new cells, 776 added in gaps) |
| nets rerouted | at most 450 (estimated 295) | 428 |
| cells of release 1.0 moved or resized | 0 | 0; frozen ports, pins, pin order, outline and placement pass |
| worst setup | no negative slack | +0.407 ns (func and bist, slow corner, on a new comparator path; 1.0: +0.983 ns) |
| worst hold | no negative slack | +0.043 ns (as release 1.0) |
| scan chains | within 5% | 1,479 / 1,480 / 1,506 / 1,480 |

Release 1.1 is commit d8cfdb3. Its `make signoff SIGNOFF_OPTIONS=--release`, run from a clean
checkout with an empty `build/`, rebuilt release 1.0 (final DEF identical to the released one)
and release 1.1, and gave SIGNOFF PASS for both: 30 checks for `nelson_qm` and 31 for
`nelson_qm_watermarks`, frozen and goals included. Every own check passed on both final
netlists: the reset check, the scan shift zero-delay and with SDF, the routed floorplan check
and the hand-off views with their read-back (runs/signoff-release-1.1.rst). The figures of
the table come from that run.

A first release run, at commit 55c8d02 with the same layout, failed release 1.1's hand-off
read-back by 47 ps of setup on the ECO's comparator path. The hand-off SPEF then came from
the layout tool's own extraction, which gave 2.4% more capacitance than sign-off's with the
same rules. It is now extracted from the signed-off DEF as sign-off's is, and the read-back
agrees with sign-off to 0.1 ps on both releases (runs/handoff-spef.rst).

`make ECO=watermarks final-def` builds the ECO's layout, `make ECO=watermarks gds` its GDS
(the kit's TopMetal fill is kept out of the process-monitor keep-out from this release on,
runs/fill-topmetal-keepout.rst), and `make ECO=watermarks handoff handoff-check` its
hand-off views in `build/eco/watermarks/handoff`, as for release 1.0.

## Release 1.2

Release 1.2 is made in two steps on release 1.1's routed database, each a level of its own
with its own sign-off configuration. Releases 1.0 and 1.1 stay as released and are rebuilt
and signed off as before.

Release 1.2 is commit 2bb9a02. Its `make signoff SIGNOFF_OPTIONS=--release`, run from a
clean checkout with an empty `build/`, rebuilt all four levels (release 1.0 and 1.1 from
inputs unchanged since their release) and gave SIGNOFF PASS for `nelson_qm` (30 checks),
`nelson_qm_watermarks`, `nelson_qm_spares` and `nelson_qm_pool_empty` (31 checks each, frozen,
goals and record included). The reset check, the scan shift zero-delay and with SDF, the
routed floorplan check and the hand-off read-back (within 0.1 ps of sign-off) passed on every
level. The run took 97 minutes, the four sign-off runs side by side about 60 of them
(runs/signoff-release-1.2.rst). The figures below come from that run.

**Spare base** (`flow/eco_spares.tcl`, `signoff/nelson_qm_spares.toml`, runs/eco-spares.rst).
540 spare cells in 18 groups on a 300 um grid over the logic band, placed in free row space
with the fill taken out under them and every released cell locked (doc/plan.rst, Spare cells).
A group holds two scan flops of the design's own type, a clock buffer of the trees' most used
type, two inverters, three NAND2, two NAND3, three NOR2, two NOR3, an AND2, an OR2, an AOI21,
an OAI21, an AOI22, an XOR2, a MUX2 and eight tie cells. Inputs are tied in the group (NAND
and AND inputs high, all others low, at most eight loads a tie cell), outputs are open, and
the spare flops are tied low, clock included, so they are held in reset, draw no clock power
and sit in no scan chain. Its `[frozen]` table keeps ports, pins, pin order, outline and
placement of release 1.1.

<img src="doc/layout_eco_spares.png" width="320" alt="spare cells">

The 18 spare groups (highlighted) over the logic band, without wires.

| Figure | Estimate | Goal | Measured |
|---|---|---|---|
| cells added | 540, from the plan | at most 560 | 540 (fill cells not counted; 902 fill cells removed, 871 added) |
| nets rerouted | none made before the first run | at most 350 | 258 (144 tie nets, 114 released nets moved by the full global route) |
| cells of release 1.1 moved | 0 | 0 | 0 |
| utilization | 53% within 1.5 points | | 52.5% routed (51.9% in release 1.1) |
| worst setup / hold | no negative slack | | +0.394 ns / +0.043 ns (release 1.1: +0.407 / +0.043) |

**Metal change** (`eco/pool_empty/pool_empty.patch`, `flow/eco_pool_empty.tcl`,
`signoff/nelson_qm_pool_empty.toml`, runs/eco-pool-empty.rst). The patch, applied to release
1.1's patched copy, adds `IRQ_STATUS.pool_empty` and `IRQ_ENABLE.pool_empty` (bit 4: set in
every core cycle of the watermark watch in which `FREE_COUNT` is zero, write 1 to clear,
included in `irq`), makes `ID` read 0x4E514D03 (releases 1.0 and 1.1 both read 0x4E514D01),
and gates `irq` with `rst_n` at its pad, so that it falls at once at a pin reset as the
specification says; the release 1.2 bench found that releases 1.0 and 1.1 hold it until the
second `core_clk` edge (doc/interface.rst, Global registers, ID, Resets). The copy is
synthesized alone as the level's reference. The stage implements the change on the spare
base with 30 spare gates, 2 spare flops and 4 spare buffers (taking over scan inputs where a
net already drove eight loads) from five groups around the register block, found by name;
it moves their pins from the tie nets to the function's nets, routes the touched nets with an
incremental global route, and fails if any cell was added, removed, moved or resized. Its
netlist is proved equal to the patched RTL, and the spare base's is shown not to be. The two
flops join scan chain 2 where a link passes within 100 um (doc/test.rst). Its `[frozen]`
table keeps ports, pins, pin order, outline and the base layers of the spare base.

<img src="doc/layout_eco_pool_empty.png" width="320" alt="metal change of release 1.2">

The 36 spare cells that the change uses (highlighted) and the change's wires alone.

| Figure | Estimate | Goal | Measured |
|---|---|---|---|
| cells added | 0 | 0 | 0 |
| cells moved | 0 | 0 | 0 (base layers kept: same cells in the same places, fill too) |
| nets rerouted | about 113 (100 with changed pins, before the first sign-off run) | at most 150 | 109 |
| worst setup | no negative slack | | +0.128 ns, func and bist at the slow corner, on release 1.1's comparator from `free_count[1]`, whose net took a load of the change (spare base: +0.394 ns) |
| worst hold | no negative slack | | +0.043 ns (as before) |
| scan chains | within 5% | | 1,479 / 1,480 / 1,508 / 1,480 |

`make ECO=pool_empty final-def` builds release 1.2's layout, `make ECO=pool_empty gds` its
GDS, and `make ECO=pool_empty handoff handoff-check` its hand-off views in
`build/eco/pool_empty/handoff` (GDS, LEF, netlist, SPEF and Liberty at three corners, SDC of
each mode) with their read-back, as for release 1.0; `ECO=spares` does the same for the spare
base.

## Release 1.3: 120 MHz grade

Release 1.3 is commit c86b0c8. Its `make signoff SIGNOFF_OPTIONS=--release`, run from a
clean checkout with an empty `build/`, gave SIGNOFF PASS for `nelson_qm_120` (31 checks, frozen,
goals and record included) and for `nelson_qm` (30), `nelson_qm_watermarks`, `nelson_qm_spares`
and `nelson_qm_pool_empty` (31 each). The reset check (at 8.33 ns for the grade), the scan shift
zero-delay and with SDF, the routed floorplan check and the hand-off read-back passed on all
five. The four released levels' final DEFs are byte for byte those of release 1.2's release
run, and so are their hand-off views but for the date stamps in the SPEF and GDS headers.
The run took 133 minutes (runs/signoff-release-1.3.rst).

The grade is `nelson_qm_120`: the function of release 1.2 with `core_clk`
at 8.33 ns, in the same outline, pads, pad order and pinout, for switches that run their core
at that rate. Its source is release 1.2's patched copy with one more patch,
`eco/grade_120/grade_120.patch`: `ID` reads 0x4E514D13, `AVG_INTERVAL` resets to 13,339
slots (1.0 ms, as 11,776 slots at 106 MHz), the design file gives `core_clk` 8.33 ns, and the
bench follows the period (the OC-12 pacing interval of 21,743, a throughput bound from the
slot, a new upper bound of 11.35 Mcells/s on the paced run; runs/grade-120-bench.rst).
Software reads the grade from `ID` and programs its intervals (doc/interface.rst, ID). The
copy is synthesized as a whole, so the watermark comparators and the pool-empty logic are
ordinary logic here, and laid out by release 1.0's flow with the grade's own constraints
(`constraints/grade_120`: core period, uncertainty and every bound of one core period at
8.33 ns, the `rst_n` to `irq` path named) and settings (`flow/grade_120`). What differs from
release 1.0's flow, each for a reason in doc/plan.rst (120 MHz grade):

- the SRAM clock pins are kept off the tree while it is built, then each SRAM is clocked by a
  buffer of its own from the tree net four levels above its reading register's leaf, 0.63 to
  0.92 ns before the registers, since the SRAMs' 7.1 to 7.4 ns access left no room for wire
  and skew at 8.33 ns while their inputs had 2 ns to spare (runs/grade-120-closure.rst);
- a chain's tail must also take its input from cleared flops alone, after the reset check
  found `scan_out[0]` unknown on the first routed grade;
- the spare groups of release 1.2's plan are added by the spare stage on the grade's routed
  database (19 groups, 570 cells).

The sign-off configuration `signoff/nelson_qm_120.toml` takes the grade's synthesis, its SDC
in each of the four modes and its limits (`signoff/nelson_qm_120.limits.toml`), and freezes
release 1.2's ports, pins, pin order and outline, so that sign-off shows the grade to be a
drop-in replacement. The released levels read none of the grade's files, and rebuild to
their released final DEFs.

<img src="doc/layout_grade_120.png" width="320" alt="routed layout of the 120 MHz grade">

The routed grade: the same floorplan as release 1.0, with its own placement, tree and routing.

Figures of the grade's sign-off (the release run gave the same figures as its whole run with
`--record` on the layout inputs of commit b79bc96), beside release 1.2's release run:

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| core clock | 120 MHz (8.33 ns), 0.25 ns setup uncertainty, 5% OCV, every mode and corner | met, 84 of 84 slack items | 106 MHz, met |
| setup func / bist | no negative slack | +0.322 slow, +1.326 typical, +1.457 fast ns | +0.128 ns slow |
| setup shift / capture | 40 ns | +1.315 slow, +4.247 typical, +5.675 fast ns | +0.983 ns slow |
| hold, every mode | no negative slack | +0.206 slow, +0.122 typical, +0.068 fast ns | +0.043 ns fast |
| bounds of one core period | at most 8.33 ns | 8.33 ns on crossings, `port_ready`, `rst_n`, `scan_in`, `rst_n` to `irq` | 9.43 ns |
| throughput | at least 13.2 Mcells/s | 13.339 Mcells/s | 11.783 |
| paced throughput | 11.30 to 11.35 Mcells/s | 11.308 Mcells/s (21,743 a port) | 11.309 |
| BIST | under 40,000 cycles | 10,277 cycles (85.6 us) | 10,277 |
| cells (synthesized; placed, as sign-off counts them) | about 31,000 (estimate) | 25,942; 31,585 with 570 spare cells | 26,019; 31,784 |
| utilization | 53% within 1.5 points | 52.4% routed | 52.5% |
| scan chains | four within 5% | 1,486 / 1,487 / 1,487 / 1,487 | 1,479 / 1,480 / 1,508 / 1,480 |
| outline, pads, pin order | as release 1.2 | unchanged (frozen check) | |
| IR drop | 3% per core rail | 0.21% (2.52 mV) | 0.18% |
| power, workload run | (figure only) | 58.43 mW (27.91 in the pads, 8.30 in the clocks) | 54.63 mW |
| DRC, LVS, routing | clean | 0 violations, 23 of 23, 0 | same |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.5% lines, 99.2% branches; 27 of 30, 19 of 20 | same |
| SRAM clock latency, slow | (clock plan) | 1.015 to 1.306 ns against the registers' 1.729 to 2.070 (mean 1.932) | balanced with the registers |
| SRAM clock latency, fast | (clock plan) | 0.448 to 0.570 ns against 0.743 to 0.872 | |

The worst setup path is the read of `u_conn` into its register (+0.322 ns); the worst SRAM
input keeps +0.654 ns (`u_link3`). The period was met by the first well-founded fix, the
SRAM clock plan, so no attempt count or pending row applies.

`make GRADE=120 final-def` builds the grade's layout from its own synthesis, `make GRADE=120
gds` its GDS, `make GRADE=120 handoff handoff-check` its hand-off views in
`build/grade/120/handoff` (GDS, LEF, netlist, SPEF and Liberty at three corners, the grade's
SDC of each mode) with their read-back, and `make GRADE=120 signoff` signs it off alone.

## Release 1.4: low-power respin

Release 1.4 is commit 92180ac. Its `make signoff SIGNOFF_OPTIONS=--release`, run from a clean
checkout with an empty `build/`, gave SIGNOFF PASS for `nelson_qm_lp` (31 checks, frozen, goals
and record included) and for `nelson_qm` (30), `nelson_qm_watermarks`, `nelson_qm_spares`,
`nelson_qm_pool_empty` and `nelson_qm_120` (31 each). The reset check, the scan shift
zero-delay and with SDF, the routed floorplan check and the hand-off read-back passed on all
six. The five released levels' final DEFs are byte for byte those of release 1.3's release
run, and so are their hand-off views but for the date stamps in the SPEF and GDS headers. The
run took 138 minutes (runs/signoff-release-1.4.rst).

The respin is `nelson_qm_lp`: release 1.2's function, registers, package, pinout and 106 MHz
clock, synthesized as a whole and laid out afresh as the next set of base masks, with the
core's power cut where it goes. Its source is release 1.2's patched copy with one more patch,
`eco/lp/lp.patch`, and its layout is release 1.0's flow with the settings and scripts of
`flow/lp`. It reads release 1.0's constraints, since none of them differs. What differs from
release 1.2, each for a reason in doc/plan.rst (Low-power respin):

- 135 more clock gates (`qm_clock_gate`, `sg13g2_slgcp_1` with `scan_en` as test enable), 167
  in all, over 5,526 of the 5,947 flops: every register group of at least eight flops whose
  load condition is not true in every cycle, in the rate unit, divider, registers, engine,
  scheduler, RM rewrite, BIST controller, SRAM output registers and the arrival and
  departure units. A gated register keeps no hold multiplexer. A gate whose registers have
  a reset also opens while that reset is asserted.
- the `u_act` tag write goes out only for a connection's first arrival in an interval;
- `ID` reads 0x4E514D23 (doc/interface.rst, ID);
- the bench changes its `ID` constant, nests one test of a null handle, and adds 18 engine
  holds to its reset_soft run, which catch a mutant that no earlier run caught
  (runs/lp-mutants.rst); the workload and paced runs are release 1.2's;
- power recovery after the clock tree's repair (`flow/lp/post_cts.tcl`), and the chain tail
  rule of the 120 MHz grade (`SCAN_TAIL_KNOWN_CONE`);
- the spare groups of the plan, placed by the spare stage on its routed database (21 groups).

The sign-off configuration `signoff/nelson_qm_lp.toml` includes the respin's locked limits
(`signoff/nelson_qm_lp.limits.toml`, with the power window), takes its synthesis and release
1.0's SDC in the four modes, and freezes release 1.2's ports, pins, pin order and outline. The
released levels read none of its files.

<img src="doc/layout_lp.png" width="320" alt="routed layout of the low-power respin">

The routed respin: release 1.0's floorplan, with its own placement, tree and routing.

Figures of the respin's whole sign-off run with `--record` (layout inputs of commit e8cc0d5,
bench of d424c66; the release run gave the same figures), beside release 1.2's release run. Power is taken on the steady traffic of
the workload run (341,100 to 510,800 ns, typical corner, func), which the locked limits fix.
The README's earlier power figures (54.63 mW for release 1.2, 58.43 mW for the grade) are
over the whole workload run, 42% of which is connection setup, and are another basis.

| Target | Specification | Release 1.4 | Release 1.2 |
|---|---|---|---|
| power, steady traffic | at most 67.5 mW | 56.90 mW | 76.78 mW |
| core power, steady traffic | at most 22.0 mW (chip less pads) | 11.43 mW | 31.35 mW |
| power by category | (figure) | registers 2.79, clock 2.79, SRAMs 4.86, other logic 0.99, pads 45.47 mW | 17.13, 7.85, 5.12, 1.25, 45.44 mW |
| core clock | 106 MHz (9.43 ns), 0.283 ns setup uncertainty, 5% OCV, every mode and corner | met, 84 of 84 slack items | met |
| setup func / bist | no negative slack | +1.013 slow, +1.339 typical, +1.456 fast ns | +0.128 ns slow |
| setup shift / capture | 40 ns | +0.355 slow, +3.733 typical, +5.463 fast ns | +0.983 ns slow |
| hold, every mode | no negative slack | +0.232 slow, +0.130 typical, +0.059 fast ns | +0.043 ns fast |
| throughput | at least 11.7 Mcells/s | 11.783 Mcells/s | 11.783 |
| paced throughput | 11.30 to 11.35 Mcells/s | 11.309 Mcells/s | 11.309 |
| BIST | under 40,000 cycles | 10,277 cycles | 10,277 |
| cells (synthesized; placed, as sign-off counts them) | about 31,000 (estimate) | 20,202; 26,382 with 630 spare cells | 26,019; 31,784 |
| utilization | at most 54.5% (a result in the frozen outline) | 49.3% routed | 52.5% |
| scan chains | four within 5% | 1,486 / 1,487 / 1,487 / 1,487 | 1,479 / 1,480 / 1,508 / 1,480 |
| outline, pads, pin order | as release 1.2 | unchanged (frozen check) | |
| IR drop | 3% per core rail | 0.085% (1.02 mV) | 0.18% |
| DRC, LVS, routing | clean | 0 violations, 23 of 23, 0 | same |
| coverage, mutants | 90%; 85% and 70% | 99.5% lines, 99.2% branches; 26 of 30, 18 of 20 | 27 of 30, 19 of 20 |
| gate probes | one gate of each enable kind held shut fails the bench | 16 of 16 caught | |

Clock trees of the signed-off layout from the project's own report (`make RESPIN=lp
clock-report STAGE=6_final`, func, extracted parasitics), beside release 1.2's final layout:

| Figure | Release 1.4 | Release 1.2 |
|---|---|---|
| `core_clk` tree buffers | 1,140 | 844 |
| `arr_clk` tree buffers | 346 | 375 |
| clock gates, `core_clk` / `arr_clk` | 145 / 22 | 16 / 16 |
| flops behind gates, `core_clk` / `arr_clk` | 4,408 of 4,613 / 1,118 of 1,215 | 1,056 of 4,613 / 992 of 1,215 |
| register insertion delay, slow: range (mean), skew | 1.878 to 2.187 ns (2.040), 0.308 ns | 1.693 to 1.883 ns (1.783), 0.190 ns |
| register insertion delay, fast: range (mean), skew | 0.811 to 0.935 ns (0.874), 0.124 ns | 0.725 to 0.803 ns (0.762), 0.078 ns |
| gates ahead of the registers' mean, slow | 0.572 ns | 0.679 ns |
| tree power, steady traffic | 2.46 mW in tree buffers (1.99 in the trunk above the gates) | 7.71 mW |

The tree keeps release 1.0's settings (clusters of eight within 160 um, buffer sizes 2 to
16): a trunk without the largest buffer took 56 more buffers and drew more
(runs/lp-power.rst). Power recovery saved 0.016 mW. The gate probes are in
runs/lp-gate-probes.rst, the power tables by unit and register group in runs/lp-power.rst.

`make RESPIN=lp final-def` builds the respin's layout from its own synthesis, `make RESPIN=lp
gds` its GDS, `make RESPIN=lp handoff handoff-check` its hand-off views in
`build/respin/lp/handoff` (GDS, LEF, netlist, SPEF and Liberty at three corners, the SDC of
each mode) with their read-back, `make RESPIN=lp gate-probes` the probes, and `make RESPIN=lp
signoff` signs it off alone.

## Release 1.5: one die for both clocks

The die is `RESPIN=die`: release 1.4's RTL and bench (release 1.2 with `eco/lp/lp.patch`)
with three patches of its own. `eco/die/die.patch` adds the `CORE_CLOCK` register (core clock
cycles in 1,024 cycles of the 100 MHz `arr_clk`, with a valid bit) and the `ID` 0x4E514D24,
and gives the bench certain discards in the reset_soft run, the workload's `FIGURE
steady_from_ns` and `steady_to_ns` lines and the grade's period rules (runs/die-bench.rst).
`eco/die/list_link.patch` makes the scheduler write an active-list link only into a port's
list that has connections, and `eco/die/list_link_bench.patch` puts list rounds after a reset
and across port moves at the start of the same_slot run (runs/die-list-link.rst). The scan
stitch places an AND with `test_mode` in front of each `scan_out` pad. The layout is release
1.0's floorplan, ring, grid, keep-out, fill and scan plan, with the grade's constraints, the
respin's gated tree, SRAM clock taps above every clock gate and the spare groups; each choice
is in doc/plan.rst ("One die for both clocks") and the attempts in runs/die-closure.rst. `make
RESPIN=die DIE_CLOCK=106|120 final-def`, `gds`, `handoff handoff-check`, `pad-margins` and
`signoff` build and check it.

Figures of the two sign-offs on the one layout of d821519 (`signoff run --record` at each
clock); the release run of bf0582f rebuilt the same final DEF byte for byte and gave the same
figures:

| item | `nelson_qm_lp106` (9.43 ns) | `nelson_qm_lp120` (8.33 ns) |
|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS |
| power, workload window, typ, func | 57.04 mW (at most 67.5): pads 45.44, core 11.61 (at most 22.0); macros 4.86, clock 2.83, sequential 2.94, combinational 0.98, leakage 0.009 | 63.20 mW (at most 76.4): pads 50.24, core 12.96 (at most 24.9); macros 5.49, clock 3.13, sequential 3.23, combinational 1.10, leakage 0.009 |
| window printed by the bench | 341,074.1 to 510,814.1 ns | 333,744.1 to 483,684.1 ns |
| setup slack, func and bist | +1.588 ns slow (SRAM read of u_rm), +1.158 ns to `dep_data[3]`; typ +1.365, fast +1.450 | +0.521 ns slow (SRAM read of u_rm), +1.158 ns to `dep_data[3]`; typ +1.365, fast +1.450 |
| setup slack, shift and capture (40 ns) | +1.174 ns slow (`dep_clk` output) | +1.174 ns slow |
| hold slack, every mode | +0.091 ns fast, +0.169 typ, +0.301 slow | same |
| throughput | 11.783 Mcells/s (at least 11.7) | 13.339 Mcells/s (at least 13.2) |
| paced throughput | 11.309 Mcells/s | 11.308 Mcells/s |
| BIST | 10,277 cycles | 10,277 cycles |
| cells | 20,303 synthesized; 26,417 placed | same |
| utilization | 49.5% routed (at most 54.5%) | same |
| scan chains | 1,496 / 1,497 / 1,497 / 1,497 | same |
| IR drop | 0.078% | 0.086% |
| coverage, mutants | 99.5% lines, 99.2% branches; 26 of 30, 18 of 20 | same |

Against release 1.4 (56.90 mW, core 11.43 mW at 9.43 ns) the die draws 0.14 mW more at
106 MHz; against release 1.3's limits at 8.33 ns it keeps 13.2 mW of margin. The margins at
the pads are the same at both clocks (doc/integration.rst, One die for both clocks).

Own checks at each clock (`make RESPIN=die DIE_CLOCK=106|120`), in both `--record` runs: the
reset check on the RTL, the synthesis and the final netlist at the level's period, scan shift
zero-delay and with SDF at the slow and fast corners, the routed floorplan check, the hand-off
views with their read-back (into `build/respin/die/handoff_106` and `handoff_120`), and
`scan-out-low` (scan_out 0 in the workload, reset_pin and tail-drive runs) passed. `make
RESPIN=die list-links-unmended` shows the same_slot run failing on the die's RTL with the list
link mend taken out, `scan-shift-gate-broken` and `check-floorplan-gate-broken` show the chain
traces failing on a `scan_out` gate whose other input is not `test_mode`.

Release 1.5 (commit bf0582f) is **signed off**: `make signoff SIGNOFF_OPTIONS=--release` from
a clean checkout gave SIGNOFF PASS on all eight levels with the release bars (31 checks on
each level but release 1.0's 30) and every own check passed on every level, in 73 minutes
49 seconds (runs/signoff-release-1.5.rst). The first release run, of ee5eebb, had failed
`nelson_qm_lp106` on its missing record rows and both die levels on the scan chain trace at
the `scan_out` gates; both were fixed in 37f562c and 0e4e7e3, before the list link mend.

Open for release 1.5:
- mutant 29 (die 31) has no finished bounded proof on the die's RTL, while mutant 10's 30-cycle
  proof passed there (runs/die-mutant-proofs.rst, on the RTL before the list link mend);
- the probe of every elaborated clock gate (168) on the die's RTL and bench of d821519 caught
  166 (runs/die-gate-probes.rst): the bench does not catch the gates
  `u_rate.g_port[1].u_gate_active` and `u_gate_input` held shut, as before the mend.

## Building and testing

The test command, run by CI, is:

    make ci

It checks that the tools are present, runs the testbench, its coverage and its mutants
under the sign-off command, the patched bench of each ECO that has a patch (releases 1.1 and
1.2) on its patched RTL, the 120 MHz grade's bench at 8.33 ns, the respin's bench and the
die's bench at 9.43 and 8.33 ns, the check that the grade's copies of release 1.0's
constraints are unchanged, the kit's extra rules on a small layout filled by the fill script,
which must pass, and on its broken case, which must fail (`make fill-rules`), the TopMetal2
wide-space check on a good and a bad small layout (`make wide-space-case`), the RM latency and BIST fault checks on the grade's, the respin's
and the die's RTL, and the die's list rounds on its RTL with the list link mend taken out
(which must fail). Then release 1.0's flow runs through placement with the placement checks
and their deliberately broken cases, the equivalence check of the globally placed netlist,
the early sign-off run on the placed DEF, the floorplan check, the four-state reset check,
the scan shift simulation, the RM latency check and the BIST fault check, each with its broken
case. `make ci-early` then runs the early sign-off on the five levels that CI doesn't place
(`nelson_qm_watermarks`, `nelson_qm_spares`, `nelson_qm_pool_empty`, `nelson_qm_120` and
`nelson_qm_lp`), each with its own configuration on the synthesized netlist that the
configuration names, five side by side on three cores each. On a netlist the early run judges
no taps, nor the items that need stitched scan chains, so those five levels are held to them
by the whole sign-off alone (runs/ci-early.rst). Last, the die that is to be released runs
through placement with its own constraints and settings (`make ci-die`): the placement checks
and their broken case, the equivalence check of its globally placed netlist against the die's
RTL, the early sign-off runs of `nelson_qm_lp106` and `nelson_qm_lp120` on its placed DEF, and
the floorplan and scan check with the broken case of the `scan_out` gates. A run from a clean
clone with an empty home folder took 35.4 minutes at ec51f7d on the machine's 15 cores, with
nothing else running; `make wide-space-case` took about a second of it. The same run took
26.6 minutes at 1e0970a and 17.4 minutes at 03591b1 on two earlier machines of this kind; the
release run was 72% slower here than at cd907d9 too, and the difference was not traced. CI's
20-minute aim is not met on this machine.

`make signoff` rebuilds release 1.0, release 1.1, the spare base and release 1.2 in turn
from committed files to the GDS, each from the level before it, and the 120 MHz grade, the
low-power respin and the die from their own synthesis beside them. It then signs off eight
levels (the die at each clock), four at a time side by side with four cores each, the next as
soon as one ends, since four runs held up to 39 GB of the machine's 47 GB: the whole sign-off
command, then the reset check on the RTL, synthesized and final netlists, the scan shift
simulation of the final netlist (zero-delay and with SDF at the slow and fast corners), the
routed floorplan check, the kit's extra filler rules on the whole die (`make extra-rules`), the
space beside wide TopMetal2 on the whole die (`make wide-space`) and the hand-off views with
their read-back, and on the die the check
that `scan_out` stays low in operation. It fails unless every verdict is SIGNOFF PASS and
every own check passes, and prints one line a level. `make signoff SIGNOFF_OPTIONS=--release`
applies the release bars and took 160 minutes from an empty `build/` (release run of ec51f7d;
93 minutes at cd907d9 on an earlier machine, not traced). `make ECO=NAME ...`
runs any target on one level (`watermarks`, `spares`, `pool_empty`), `make GRADE=120 ...` on
the grade, `make RESPIN=lp ...` on the respin, `make RESPIN=die DIE_CLOCK=106|120 ...` on the
die, and `make ECO=NAME signoff`, `make GRADE=120 signoff`, `make RESPIN=lp signoff` or `make
RESPIN=die DIE_CLOCK=106|120 signoff` signs off that level alone. `make GRADE=120
bench-probes` repeats the probes of the grade's bench (runs/grade-120-bench.rst). `make
ECO=NAME eco-slack-check` times a metal-only stage's level against the level before it.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make final-def`,
`make stage-timing STAGE=...`, `make clock-report STAGE=...`, `make equivalence NETLIST=...
[SCAN=1]`, `make check-floorplan-routed`, `make handoff`, `make pads`, `make model` (the
protocol models, outside CI). `build/` may be a link to a cache folder; every result is
rebuilt from committed files.

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD with OpenSTA and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout with its Python module, rumur (for `make model`) and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `nelson_qm` is the chip top (release 1.0, locked) |
| eco/ | the RTL and bench patch of each functional ECO (`watermarks` for 1.1, `pool_empty` for 1.2, applied after it), of the 120 MHz grade (`grade_120`, applied after both) of the low-power respin (`lp`, applied after both) and of the die (`die`: `die.patch`, `list_link_bench.patch` and `list_link.patch`, applied after the respin's) |
| tb/ | top-level testbench and reference model (release 1.0, locked); monitors of the own checks |
| constraints/ | SDC by mode; `grade_120/` those of the 120 MHz grade (the respin reads release 1.0's; the die is laid out with the grade's and signed off with each) |
| flow/ | layout configuration, hook scripts, ECO stages, fill and hand-off scripts; `grade_120/` the grade's settings and hooks, `lp/` the respin's, `die/` the die's |
| scripts/ | the project's own checks |
| tools/ | everything that names the tools |
| model/ | Murphi models of the grant protocol and the slot pipeline |
| signoff/ | sign-off configuration, locked limits, shared settings |
| doc/ | plan.rst (specification, floorplan, clocking), interface.rst (pins, buses, registers, resets), design_review.rst, pads.rst, test.rst, integration.rst |
| runs/ | runs.csv, signoff.csv and a record of each run that decided something |
| tests/cases/ | test inputs written for the project |
