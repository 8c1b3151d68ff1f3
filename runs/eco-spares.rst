Spare cells on release 1.1
==========================

Release 1.2 is a metal-only change, so its gates must already stand on the
chip. ``flow/eco_spares.tcl`` adds 540 spare cells in 18 groups to the routed
database of release 1.1, with inputs tied and outputs open (plan, Spare cells).
The result is the base of release 1.2, signed off as the level
``nelson_qm_spares``.

Estimates and goals
-------------------

The number of cells added follows from the plan before the stage had run: 18
groups of 30 cells, 540 in sign-off's terms, since sign-off counts no fill cell.
The goal allows 560, so that a change of mix by up to two cells a group needs no
new goal, and anything more does.

The nets rerouted were not estimated before the first run. A partial sign-off
run of the frozen check during the stage's trials measured 258: the 144 new tie
nets and 114 released nets whose wires the router moved, because the stage
routes globally in full, as release 1.1's did. The goal of 350 is that figure
with about a third in hand, and rests on the measurement, not on an estimate.

=================== ========================= ========= ==========
Figure              Estimate                  Goal      Measured
=================== ========================= ========= ==========
cells added         540 (from the plan)       560       540
nets rerouted       none made before the run  350       258
cells moved         0                         0         0
=================== ========================= ========= ==========

The measured figures come from the whole sign-off run below.

The stage
---------

``make ECO=spares final-def`` builds the level under ``build/eco/spares`` from
release 1.1's final database. The stage

1. lays a 300 um grid over the core from the centre of the register block and
   keeps 18 of its 25 points (two moved into channels, seven dropped on macros
   and the keep-out);
2. creates each group's 22 logic cells and 8 tie cells at its point, ties
   NAND and AND inputs high and all other inputs low, at most eight loads a tie
   cell, and leaves outputs open;
3. legalizes the spares with every released cell locked and four free sites
   beside each spare, puts back the fill cells that no spare overlaps under
   their own names, and fills the gaps beside the spares;
4. routes the 144 tie nets and checks that every one has wires, that no
   released cell moved and that no antenna rule is broken.

The chain order file is passed on unchanged, since no spare flop joins a
chain (test description, Scan chains).

What failed on the way
----------------------

- A grid pitch of 280 um gave 21 groups and 2.0% of the chip's cells, over the
  plan's 1% to 2% once ties are counted, so the pitch is 300 um.
- Six free sites beside each spare spread the group at the register block's
  centre over 104 um. Four keep it within 82 um.
- Each of the stage's own checks was seen to fail once on a broken copy of the
  stage: a released cell moved, no group near the register block, a tie cell
  with 42 loads, a tie net without wires, a spare input on no net, and released
  cells left unlocked (caught first by the placement check).

Sign-off of the spare base
--------------------------

``make ECO=spares signoff`` on the working tree of commit 7bbe485 (layout as
committed in f41662a) ran the whole sign-off command and the own checks (55
minutes, beside a bench run of release 1.2). Every check of the command passed
but ``record``, which had no row for the new level yet::

    PASS  frozen       5 of 5 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  lvs          23 of 23 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 2812 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nelson_qm_spares: run once with --record, and commit it
    SIGNOFF FAIL nelson_qm_spares (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures that ``record`` compares were then written by a run of the checks
that make them, with ``--record`` (bench, size, placement, routing, power,
slack, constrained and exceptions). The reset check on the RTL, synthesized and
final netlists, the scan shift zero-delay and with SDF at both corners, the
routed floorplan check and the hand-off read-back (largest difference 0.0 ps)
all passed.

Worst slack of each mode and corner, release 1.1 (its release run) against the
spare base, in ns:

======= ======= ============ ============ ============ ============
Mode    Corner  Setup 1.1    Setup spares Hold 1.1     Hold spares
======= ======= ============ ============ ============ ============
func    slow    +0.407       +0.394       +0.192       +0.192
func    typical +1.315       +1.315       +0.094       +0.094
func    fast    +1.443       +1.443       +0.043       +0.043
bist    slow    +0.407       +0.394       +0.192       +0.192
bist    typical +1.315       +1.315       +0.094       +0.094
bist    fast    +1.443       +1.443       +0.043       +0.043
shift   slow    +0.991       +0.984       +0.192       +0.192
shift   typical +4.069       +4.065       +0.094       +0.094
shift   fast    +5.643       +5.643       +0.043       +0.043
capture slow    +0.991       +0.984       +0.192       +0.192
capture typical +4.070       +4.066       +0.094       +0.094
capture fast    +5.643       +5.643       +0.043       +0.043
======= ======= ============ ============ ============ ============

The spares switch nothing, so the 13 ps of setup lost in func and bist come
from the wires of released nets that the full global route moved beside the
tie nets, on the comparator paths of release 1.1. Other figures: placed cells
31,784 (31,244), cell area 618,210 um2 (611,547), power on the workload run
54.67 mW (54.66), IR drop 0.18%, router and DRC violations 0, LVS 23 of 23.

The release run of commit 2bb9a02 (runs/signoff-release-1.2.rst) rebuilt the
spare base from a clean checkout to the same final DEF and gave SIGNOFF PASS
with ``--release`` (31 checks, record included) with the same figures, and
every own check passed.
