Release sign-off run of releases 1.0 to 1.4
===========================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit 92180ac with an empty ``build/`` and an
empty home folder. It built release 1.0 from the frozen RTL, release 1.1 on it, the spare base on release 1.1 and
release 1.2 on the spare base, each to its GDS, and beside them the 120 MHz grade and the low-power respin from their
own synthesis. It then signed off the six levels three at a time with five cores each, the respin, the grade and
release 1.0 first and each ECO level as soon as one ended, each followed by the project's own checks. The builds took
about 22 minutes (01:56 to about 02:18), the first three sign-off runs with their own checks about 57 (to 03:15) and
the other three about 60 (to 04:14). The whole run took 138 minutes and ended with exit 0. Memory, sampled every 15 s
from 03:17 on, reached 32.3 GB of the machine's 47 GB with three runs side by side.

An earlier attempt of the same run, on commit 02ab32c, stopped in the builds: the seal ring step of release 1.0 found
no kit cell library, because the kit's library writes a file of a fixed name into the temporary folder while it
loads and the respin's or the grade's GDS step, running beside it, had deleted it. Each level's kit runs now get a
temporary folder of their own (commit 92180ac).

Verdicts
--------

The run's summary::

  base: SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults, level exit 0
  watermarks: SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  spares: SIGNOFF PASS nelson_qm_spares: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  pool_empty: SIGNOFF PASS nelson_qm_pool_empty: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  grade_120: SIGNOFF PASS nelson_qm_120: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  respin_lp: SIGNOFF PASS nelson_qm_lp: 31 passed; not applicable: rebuilt, levels, faults, level exit 0

Lines of the respin's run::

  PASS  frozen       4 of 4 items passed, 305 s
  PASS  electrical   37 of 37 items passed, 1093 s
  PASS  slack        84 of 84 items passed, 1464 s
  PASS  power        5 of 5 items passed, 1468 s
  PASS  bench        17 of 17 items passed, 1603 s
  PASS  ir           2 of 2 items passed, 2017 s
  PASS  lvs          23 of 23 items passed, 2178 s
  PASS  drc          3 of 3 items passed, 2494 s
  PASS  mutants      2 of 2 items passed, 2952 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_mcells_per_s=11.783 bench_paced_mcells_per_s=11.309 bench_bist_cycles=10277 synth_cells=20202
    die_area_um2=5.1984e+06 core_area_um2=2.1048e+06 cell_area_um2=5.8053e+05 wire_length_um=1.8556e+06
    power_mw=56.896 period_ns=9.43 setup_slack_ns=0.35456 hold_slack_ns=0.058695 timed_endpoints=63634
    exceptions=18 excepted_endpoints=5400 max_delays_ns=9.43 core_power_mw=11.426
  SIGNOFF PASS nelson_qm_lp: 31 passed; not applicable: rebuilt, levels, faults

The goals are the locked ``power_mw`` (at most 67.5) and ``core_power_mw`` (at most 22.0) on the steady-traffic
window, the throughput figures, the BIST cycles and the die area. The ``[frozen]`` table holds ports, pins, pin order
and outline of release 1.2's final DEF. The figures equal those of the respin's whole run with ``--record``
(runs/runs.csv), and its final DEF is byte for byte the one that its records were written from.

Own checks
----------

====================================== ========== ========== ========== ========== ============= ============
Check                                  1.0        1.1        spare base 1.2        1.3 (120 MHz) 1.4 (respin)
====================================== ========== ========== ========== ========== ============= ============
reset check, RTL, synthesized and      pass,      pass,      pass,      pass,      pass,         pass,
final netlists                         9.43 ns    9.43 ns    9.43 ns    9.43 ns    8.33 ns       9.43 ns
scan shift, zero delay                 pass       pass       pass       pass       pass          pass
scan shift, SDF slow and fast          pass       pass       pass       pass       pass          pass
routed floorplan check                 51.6%      51.9%      52.5%      52.5%      52.4%         49.3% (at
                                                                                                 most 54.5%)
hand-off read-back (25 ps)             pass       pass       pass       pass       pass          pass
====================================== ========== ========== ========== ========== ============= ============

Released levels rebuilt unchanged
---------------------------------

The final DEFs of releases 1.0, 1.1, the spare base, 1.2 and the 120 MHz grade from this run are byte for byte those
of release 1.3's release run (clean clone of c86b0c8), although the scan stitch of every level was merged into one
script in this release. Of the 19 files of each of these levels' hand-off folders, 15 are byte for byte the same;
the three SPEF files differ only in their ``*DATE`` line, and the GDS only in the dates of its library and structure
records (compared with those records' dates blanked).

Not run
-------

The kit's extra DRC rules are left out of release runs above 10,000 cells, as before. The gate probes, the bench
probes of the grade, the RM latency and BIST fault checks and the slack check of a metal-only stage are not part of
the release run; CI runs the RM latency and BIST fault checks on every level's RTL that has its own patch of the
core (releases 1.0, 1.3 and 1.4), and runs/lp-gate-probes.rst records the gate probes.
