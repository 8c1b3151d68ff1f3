Release run with the core ring's TopMetal2 bands 5 um apart
===========================================================

``make signoff SIGNOFF_OPTIONS=--release`` of commit ec51f7d, from a clean clone
with an empty ``build/`` and an empty home folder, on the machine's 15 cores.
It built release 1.0, the three ECO levels, the 120 MHz grade, the low-power
respin and the die from committed files, with the core ring of 0dff3fb
(runs/topmetal2-wide-space.rst), and signed off eight levels four at a time,
each with the project's own checks, ``make extra-rules`` and
``make wide-space`` among them. It took 159 minutes 52 seconds and exited 0.

The clone lay where no lock folder was beside it, so the lock check had
nothing to compare (N/A) on every level; ``signoff lock`` in the working copy
gave LOCK PASS (34 locked files, no pending rows).

============================ ====================================================================================
Level                        Result
============================ ====================================================================================
``nelson_qm``                SIGNOFF PASS (29 passed; N/A lock, frozen, rebuilt, levels, faults), own checks pass
``nelson_qm_watermarks``     SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_spares``         SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_pool_empty``     SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_120``            SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_lp``             SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_lp106``          SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
``nelson_qm_lp120``          SIGNOFF PASS (30 passed; N/A lock, rebuilt, levels, faults), own checks pass
============================ ====================================================================================

Layout checks, from each level's log (``build/signoff/NAME.log``)::

  nelson_qm:            PASS  drc  3 of 3 items passed, 2937 s | PASS  lvs  23 of 23 items passed, 2514 s
  nelson_qm_watermarks: PASS  drc  3 of 3 items passed, 3060 s | PASS  lvs  23 of 23 items passed, 2595 s
  nelson_qm_spares:     PASS  drc  3 of 3 items passed, 2470 s | PASS  lvs  23 of 23 items passed, 2812 s
  nelson_qm_pool_empty: PASS  drc  3 of 3 items passed, 2490 s | PASS  lvs  23 of 23 items passed, 2810 s
  nelson_qm_120:        PASS  drc  3 of 3 items passed, 2902 s | PASS  lvs  23 of 23 items passed, 2463 s
  nelson_qm_lp:         PASS  drc  3 of 3 items passed, 2909 s | PASS  lvs  23 of 23 items passed, 2485 s
  nelson_qm_lp106:      PASS  drc  3 of 3 items passed, 2947 s | PASS  lvs  23 of 23 items passed, 2371 s
  nelson_qm_lp120:      PASS  drc  3 of 3 items passed, 2802 s | PASS  lvs  23 of 23 items passed, 2425 s

``make wide-space`` (rule TM2.bR on TopMetal2 of the whole die) and ``make extra-rules`` (the kit's extra deck on
the filler rules' layers of the whole die), from each level's ``wide_space/summary.txt`` and
``extra_rules_fill/summary.txt``::

  build/flow                  TopMetal2 219 polygons, wide parts 174; 0 markers; 2.6 s | 272 categories, 0 markers, 21 s
  build/eco/watermarks/flow   TopMetal2 219 polygons, wide parts 174; 0 markers; 3.0 s | 272 categories, 0 markers, 19 s
  build/eco/spares/flow       TopMetal2 219 polygons, wide parts 174; 0 markers; 3.5 s | 272 categories, 0 markers, 20 s
  build/eco/pool_empty/flow   TopMetal2 219 polygons, wide parts 174; 0 markers; 2.6 s | 272 categories, 0 markers, 20 s
  build/grade/120/flow        TopMetal2 219 polygons, wide parts 174; 0 markers; 3.1 s | 272 categories, 0 markers, 21 s
  build/respin/lp/flow        TopMetal2 219 polygons, wide parts 174; 0 markers; 1.8 s | 272 categories, 0 markers, 21 s
  build/respin/die/flow       TopMetal2 219 polygons, wide parts 174; 0 markers; 2.4 s | 272 categories, 0 markers, 19 s

Figures from each level's ``report.json`` (worst setup and hold slack over every mode and corner, power on the
workload's window at the typical corner, static IR drop)::

  nelson_qm             setup +0.983 ns  hold +0.043 ns  54.93 mW                IR 0.177% (2.12 mV)
  nelson_qm_watermarks  setup +0.407 ns  hold +0.043 ns  54.66 mW                IR 0.181% (2.17 mV)
  nelson_qm_spares      setup +0.394 ns  hold +0.043 ns  54.67 mW                IR 0.181% (2.18 mV)
  nelson_qm_pool_empty  setup +0.128 ns  hold +0.043 ns  54.63 mW                IR 0.182% (2.18 mV)
  nelson_qm_120         setup +0.322 ns  hold +0.068 ns  58.43 mW                IR 0.210% (2.52 mV)
  nelson_qm_lp          setup +0.355 ns  hold +0.059 ns  56.90 mW (core 11.43)   IR 0.085% (1.02 mV)
  nelson_qm_lp106       setup +1.158 ns  hold +0.091 ns  57.04 mW (core 11.61)   IR 0.078% (0.94 mV)
  nelson_qm_lp120       setup +0.521 ns  hold +0.091 ns  63.20 mW (core 12.96)   IR 0.086% (1.03 mV)

The final DEFs of release 1.0, the grade, the respin and the die are byte for byte those that this machine built
from the working copy of 0dff3fb (SHA-256 compared); the three ECO levels' final DEFs were not built outside this
run. Against 616cc28 the final DEFs of release 1.0 and the grade differ only in supply shapes on TopMetal1 and
TopMetal2 (runs/topmetal2-wide-space.rst); the others were not compared with a build of 616cc28.

The run took 159 min 52 s against 92 min 42 s for cd907d9's release run on an earlier machine; drc took 2,470 to
3,060 s a level here against 1,263 to 2,018 s there, and lvs 2,371 to 2,812 s against 1,277 to 1,858 s. In its
first two minutes the layout pictures of four levels were drawn beside it; nothing else ran. The difference was not
traced.
