Release sign-off run of releases 1.0 and 1.1
============================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit
55c8d02 with an empty ``build/`` and an empty home folder. It rebuilt release
1.0 from the frozen RTL to the GDS and judged it with ``signoff/nelson_qm.toml``,
then built release 1.1 from the patched copy and release 1.0's routed database
(``make ECO=watermarks``) and judged it with
``signoff/nelson_qm_watermarks.toml``, each followed by the project's own
checks. The run took 101 minutes.

Release 1.0's final DEF is byte for byte the released one of commit 1c61cce,
and release 1.1's final DEF is byte for byte the one of the working tree whose
whole sign-off is recorded in ``runs/eco-watermarks.rst``.

Verdicts
--------

::

  SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults

Lines of the release 1.1 run::

  PASS  bench        17 of 17 items passed, 232 s
  PASS  slack        84 of 84 items passed, 308 s
  PASS  frozen       5 of 5 items passed, 310 s
  PASS  gatesim      24 of 24 items passed, 975 s
  PASS  mutants      2 of 2 items passed, 1782 s
  PASS  lvs          23 of 23 items passed, 2117 s
  PASS  drc          3 of 3 items passed, 2325 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

============================== ======================= =======================
Figure                         Release 1.0             Release 1.1
============================== ======================= =======================
worst setup                    +0.983 ns               +0.407 ns
worst hold                     +0.043 ns               +0.043 ns
placed cells                   30,998                  31,244
cells added, removed, moved    (frozen N/A)            246, 0, 0
nets rerouted                  (frozen N/A)            428
power, workload                54.93 mW                54.66 mW
static IR drop, VSS            0.177%                  0.181%
coverage, lines and branches   99.4%, 99.2%            99.5%, 99.0%
mutants                        26 of 30, 19 of 20      26 of 30, 19 of 20
============================== ======================= =======================

Own checks
----------

============================== ======================= =======================
Check                          Release 1.0             Release 1.1
============================== ======================= =======================
reset check, RTL               pass                    pass (patched RTL)
reset check, synthesized       pass                    pass (patched synthesis)
reset check, final netlist     pass                    pass
scan shift, zero delay         pass                    pass
scan shift, SDF slow and fast  pass                    pass
routed floorplan check         pass                    pass
hand-off views and read-back   pass                    fail, see below
============================== ======================= =======================

The read-back of release 1.1's hand-off views failed on three counts::

  FAIL sign-off report build/signoff/nelson_qm_watermarks/report.json was made from another nelson_qm.final.def
  FAIL setup func slow_1p08V_125C: 0.360 ns against sign-off's 0.407 ns, off by -0.047 ns
  FAIL setup bist slow_1p08V_125C: 0.360 ns against sign-off's 0.407 ns, off by -0.047 ns

The first was a fault of the read-back script. An ECO's sign-off report also
lists release 1.0's final DEF, the start of its frozen check, under the same
file name, and the script matched the DEF by its name alone. It matches the
path now (commit 07a9c2d). Run again in the same clone at that commit, the
read-back of release 1.0 passed and that of release 1.1 failed on the two
setup figures alone.

The two setup figures are a real difference between the hand-off SPEF and
sign-off's parasitics. The worst path of both is the new comparator path from
``u_engine/outstanding[1]`` to ``u_regs/outstanding_high[4]``, 19 stages on
wires stretched by the ECO's placement. Timed in OpenSTA on the hand-off netlist
with each SPEF in turn, each stage is 2 to 5 ps slower with the hand-off SPEF
(the layout tool's extraction) than with sign-off's, and the difference adds up to 47 ps
at the endpoint, where the read-back allows 25 ps. Every other mode and corner,
and every hold figure, lies within 9 ps. The hand-off SPEF errs to the slow side.
The miss was listed open (signoff/pending) and the tolerance was not changed.

Second release run, commit d8cfdb3
----------------------------------

The cause was the engine that wrote the hand-off SPEF: with the same rules, the
layout tool's extraction gave 2.4% more capacitance over the chip than
sign-off's (runs/handoff-spef.rst). From commit e872351 the hand-off SPEF is
extracted by OpenROAD from the signed-off DEF, as sign-off's is, and the
pending row was closed.

``make signoff SIGNOFF_OPTIONS=--release`` then ran again in a clean clone of
commit d8cfdb3 with an empty ``build/`` and an empty home folder, beside a CI
dry run of the same commit for its first 15 minutes. It took 110 minutes and
exited 0::

  SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults

Both final DEFs are byte for byte those of the first run, so release 1.0's is
still the released one of 1c61cce, and every figure of the table above came out
the same (setup +0.4065 and +0.9834 ns, hold +0.0431 ns, 246 cells added, 428
nets rerouted, 0 moved, 54.66 and 54.93 mW). Every own check passed on both
releases, the hand-off read-back included::

  reset_xcheck rtl: pass / reset_xcheck nelson_qm: pass / reset_xcheck 6_final: pass
  scan_shift 6_final: pass / scan_shift slow: pass / scan_shift fast: pass
  utilization: 31234 cells, 611493 um2 over 1177453 um2 free of 2104820 um2 core: 51.9% against 53.0%
  check_floorplan: pass
  setup func     slow_1p08V_125C    0.4065   0.4065 -0.0000
  handoff_check: PASS

(lines of release 1.1; release 1.0's are the same but for its 30,988 cells and
51.6%). The largest difference between a hand-off figure and sign-off's was
0.1 ps on either release.

Not run: the kit's extra DRC rules, left out of a release run above 10,000
cells.
