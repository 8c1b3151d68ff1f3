Release sign-off run
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit
1c61cce with an empty ``build/``. It synthesized the frozen RTL (1d24ce2),
rebuilt the layout to the GDS with seal ring and fill, ran the whole sign-off
command with the release bars (``-j 10``), and then the project's own checks
and the hand-off views. The final DEF is identical, apart from its header, to
the working layout of commit f370e4e, so the figures of the earlier runs on
that layout carry over. The run took 48 minutes: 10 for synthesis and layout,
31 for sign-off and 7 for the own checks and views.

The verdict is SIGNOFF PASS, and every own check passes::

  PASS  slack        84 of 84 items passed, 717 s
  PASS  routing      6 of 6 items passed, 1196 s
  PASS  ir           2 of 2 items passed, 1206 s
  PASS  lvs          23 of 23 items passed, 1632 s
  PASS  drc          3 of 3 items passed, 1871 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off checks
---------------

============== ========= ===========================================================
Check          Result    Figure
============== ========= ===========================================================
bench          pass      12 runs; 11.783 Mcells/s, paced 11.309, BIST 10,277 cycles
coverage       pass      99.4% of lines, 99.2% of branches
mutants        pass      26 of 30 and 19 of 20 (survivors in ``mutant-tests.rst``)
gatesim        pass      24 of 24
equiv, rtl     pass      6 and 7 items; 10 of 18,692 compare points by random
                         cycles
structure      pass      7 items
crossings      pass      14 of 14
slack          pass      84 of 84; setup +0.983 ns, hold +0.043 ns
clocks         pass      32 of 32; sign-off clock skew 0.738 ns, latency 2.03 ns
electrical     pass      37 of 37
sdc,           pass      40, 33 and 3 items
constrained,
exceptions
placement      pass      30,998 placed cells, 607,985 um2
macros, grid   pass      15 and 11 items
antenna        pass      no violation
power          pass      54.93 mW (pads 27.27, clocks 7.74, macros 2.48)
ir             pass      0.17% on VDD, 0.18% on VSS
routing        pass      0 violations, 0 shorts, 0 opens, 0 nets above Metal5
lvs            pass      23 of 23
drc            pass      main and density rules, no marker
goals, record  pass      die area 5,198,400 um2; figures within 2% of
                         ``signoff.csv``
============== ========= ===========================================================

Own checks
----------

=========================== =========================================================
Check                       Result
=========================== =========================================================
reset check                 pass on the RTL, the synthesized and the final netlist
scan shift, zero-delay      pass, chains of 1,479 / 1,480 / 1,480 / 1,480 flops
scan shift, SDF             pass at the slow (late) and fast (early) corners, 30,454
                            cells annotated
routed floorplan check      pass, 51.6% utilization against 53.0%
hand-off views              pass; every setup and hold slack within 9 ps of sign-off
=========================== =========================================================

Hand-off read-back::

  mode        setup  sign-off     hold  sign-off   (ns, tolerance 0.025)
  func        0.982     0.983    0.047     0.043
  bist        0.982     0.983    0.047     0.043
  shift       0.996     0.996    0.047     0.043
  capture     0.996     0.996    0.047     0.043
  handoff_check: PASS

What this run leaves out: the kit's extra DRC rules (left out by the release
bars above 10,000 cells), the RM latency and BIST fault checks (they run in
CI on the RTL), and any pattern generation.
