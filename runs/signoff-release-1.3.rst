Release sign-off run of releases 1.0 to 1.3
===========================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit c86b0c8 with an empty ``build/`` and an
empty home folder. It built the 120 MHz grade from its own synthesis to the GDS, and beside it release 1.0 from the
frozen RTL, release 1.1 on it, the spare base on release 1.1 and release 1.2 on the spare base, each to its GDS. It
then signed off the five levels four at a time, four cores each, the grade first and release 1.2 as soon as release
1.1's run had ended, each followed by the project's own checks. The builds took about 30 minutes (19:12 to 19:42), the
first four sign-off runs with their own checks about 51 (to 20:35), and release 1.2's alone about 51 (20:33 to 21:24). The whole
run took 133 minutes and ended with exit 0. Four sign-off runs side by side held up to 39 GB of the machine's 47 GB in samples taken
every 15 s, which is why a fifth waits.

Verdicts
--------

The run's summary::

  base: SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults, level exit 0
  watermarks: SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  spares: SIGNOFF PASS nelson_qm_spares: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  pool_empty: SIGNOFF PASS nelson_qm_pool_empty: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  grade_120: SIGNOFF PASS nelson_qm_120: 31 passed; not applicable: rebuilt, levels, faults, level exit 0

Lines of the grade's run::

  PASS  frozen       4 of 4 items passed, 331 s
  PASS  bench        17 of 17 items passed, 1003 s
  PASS  slack        84 of 84 items passed, 1613 s
  PASS  electrical   37 of 37 items passed, 1458 s
  PASS  sdc          44 of 44 items passed, 1764 s
  PASS  lvs          23 of 23 items passed, 2251 s
  PASS  power        5 of 5 items passed, 2343 s
  PASS  ir           2 of 2 items passed, 2512 s
  PASS  drc          3 of 3 items passed, 2668 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_mcells_per_s=13.339 bench_paced_mcells_per_s=11.308 bench_bist_cycles=10277 synth_cells=25942
    die_area_um2=5.1984e+06 core_area_um2=2.1048e+06 cell_area_um2=6.1657e+05 wire_length_um=1.9645e+06
    power_mw=58.429 period_ns=8.33 setup_slack_ns=0.32249 hold_slack_ns=0.067803 timed_endpoints=63114
    exceptions=19 excepted_endpoints=5230 max_delays_ns=8.33
  SIGNOFF PASS nelson_qm_120: 31 passed; not applicable: rebuilt, levels, faults

The grade's ``[frozen]`` table holds ports, pins, pin order and outline of release 1.2's final DEF, and passed. Its
figures equal those of its whole run with ``--record`` on the working tree (runs/runs.csv), and its final DEF is byte
for byte the one that the records of the grade were written from.

Own checks
----------

================================== ================= ================= ================= ================= =================
Check                              1.0               1.1               spare base        1.2               1.3 (120 MHz)
================================== ================= ================= ================= ================= =================
reset check, RTL, synthesized and  pass, 9.43 ns     pass, 9.43 ns     pass, 9.43 ns     pass, 9.43 ns     pass, 8.33 ns
final netlists
scan shift, zero delay             pass              pass              pass              pass              pass
scan shift, SDF slow and fast      pass              pass              pass              pass              pass
routed floorplan check             51.6%             51.9%             52.5%             52.5%             52.4%
hand-off read-back (25 ps)         pass              pass              pass              pass              pass, 0.1 ps
================================== ================= ================= ================= ================= =================

The reset check now runs at the core period of the level's design file, so the grade's runs at 8.33 ns. The grade's
hand-off timing models are written one corner a session, so the fast model carries the fast delays (``arr_clk`` to
``dep_frame`` 2.12 ns at the fast corner, 5.17 ns at the slow one).

Released levels rebuilt unchanged
---------------------------------

The final DEFs of releases 1.0 and 1.1, the spare base and release 1.2 from this run are byte for byte those of
release 1.2's release run (clean clone of 2bb9a02). Of the 19 files of each released level's hand-off folder, 15
are byte for byte the same; the three SPEF files differ only in their ``*DATE`` line, and the GDS only in the
creation dates of its library and structure records (compared by hand with the dates blanked).

Not run
-------

The kit's extra DRC rules are left out of release runs above 10,000 cells, as before. The slack check of a
metal-only stage is not part of a level's sign-off until a metal level after release 1.2 is listed for it; release
1.2 fails it, as runs/eco-slack-check.rst records.
