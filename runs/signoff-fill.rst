Release run with the fill of GFil.j
===================================

``make signoff SIGNOFF_OPTIONS=--release`` of commit cd907d9, from a clean clone
with an empty ``build/`` and an empty home folder, on the machine's 15 cores.
It built release 1.0, the three ECO levels, the 120 MHz grade, the low-power
respin and the die from committed files, with the Activ and GatPoly fill of
d781c40 (runs/fill-activ-gatpoly.rst), and signed off eight levels four at a
time, each with the project's own checks, ``make extra-rules`` among them. It
took 92 minutes 42 seconds and exited 0.

The clone lay where no lock folder was beside it, so the lock check had
nothing to compare (N/A) on every level; ``signoff lock`` in the working copy
gave LOCK PASS (34 locked files, no pending rows).

============================ ====================================================================================
Level                        Result
============================ ====================================================================================
``nelson_qm``                SIGNOFF PASS (29 passed; N/A lock, frozen, rebuilt, levels, faults), own checks pass
``nelson_qm_watermarks``     SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_spares``         SIGNOFF PASS (30 passed), own checks pass
``nelson_qm_pool_empty``     SIGNOFF PASS (30 passed), own checks pass
``nelson_qm_120``            SIGNOFF PASS (30 passed), own checks pass
``nelson_qm_lp``             SIGNOFF PASS (30 passed), own checks pass
``nelson_qm_lp106``          SIGNOFF PASS (30 passed), own checks pass
``nelson_qm_lp120``          SIGNOFF PASS (30 passed), own checks pass
============================ ====================================================================================

Layout checks, from each level's log (``build/signoff/NAME.log``)::

  nelson_qm:            PASS  drc  3 of 3 items passed, 1276 s | PASS  lvs  23 of 23 items passed, 1434 s
  nelson_qm_watermarks: PASS  drc  3 of 3 items passed, 1583 s | PASS  lvs  23 of 23 items passed, 1330 s
  nelson_qm_spares:     PASS  drc  3 of 3 items passed, 1263 s | PASS  lvs  23 of 23 items passed, 1277 s
  nelson_qm_pool_empty: PASS  drc  3 of 3 items passed, 1429 s | PASS  lvs  23 of 23 items passed, 1377 s
  nelson_qm_120:        PASS  drc  3 of 3 items passed, 1726 s | PASS  lvs  23 of 23 items passed, 1373 s
  nelson_qm_lp:         PASS  drc  3 of 3 items passed, 1876 s | PASS  lvs  23 of 23 items passed, 1618 s
  nelson_qm_lp106:      PASS  drc  3 of 3 items passed, 2018 s | PASS  lvs  23 of 23 items passed, 1858 s
  nelson_qm_lp120:      PASS  drc  3 of 3 items passed, 1721 s | PASS  lvs  23 of 23 items passed, 1359 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 994 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

  nelson_qm, report.json, drc items:
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 591 KLayout rules, density; markers in build/signoff/nelson_qm/drc

``make extra-rules`` (the kit's extra deck on the filler rules' layers of the whole die), from each level's
``extra_rules_fill/summary.txt``::

  build/flow                  272 rule categories, 0 markers, 10 s on 4 threads
  build/eco/watermarks/flow   272 rule categories, 0 markers, 11 s on 4 threads
  build/eco/spares/flow       272 rule categories, 0 markers, 12 s on 4 threads
  build/eco/pool_empty/flow   272 rule categories, 0 markers, 14 s on 4 threads
  build/grade/120/flow        272 rule categories, 0 markers, 12 s on 4 threads
  build/respin/lp/flow        272 rule categories, 0 markers, 12 s on 4 threads
  build/respin/die/flow       272 rule categories, 0 markers, 12 s on 4 threads (both die levels)

The final DEF of every level is byte for byte the one that this machine built from the working copy of d781c40
(SHA-256 compared, seven files). Between bf0582f (release 1.5) and cd907d9 only the fill script and the Makefile's
check and CI targets changed, not the steps that build a final DEF; the final DEFs of earlier release runs were not
kept on this machine, so they were not compared byte for byte here. The GDS of every level differs from an earlier
build's in its Activ and GatPoly fill.

Release 1.5's run of bf0582f took 73 min 49 s; this one 92 min 42 s, of which the eight extra rules checks took 10 to
14 s each. The rest of the difference was not traced.
