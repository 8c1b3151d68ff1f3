Release sign-off run of releases 1.0, 1.1 and 1.2
=================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit
2bb9a02 with an empty ``build/`` and an empty home folder. It built release 1.0
from the frozen RTL to the GDS, then release 1.1 (``make ECO=watermarks``) on
it, the spare base (``make ECO=spares``) on release 1.1 and release 1.2
(``make ECO=pool_empty``) on the spare base, each to its GDS. It then signed off
the four levels side by side, four cores each, each with its own configuration
and followed by the project's own checks. The run took 97 minutes: about 32 for the
four builds, most of it in the metal and device fill of the four GDS files,
about 60 for the four sign-off runs side by side, and the rest for the own
checks. The four sign-off runs held up to 36 GB of the machine's 47 GB in samples
taken every 90 s.

The inputs of releases 1.0 and 1.1 (RTL, patch, constraints, flow scripts and
settings, fill scripts) are unchanged since commit d8cfdb3, whose release run
found both final DEFs byte for byte the released ones. In this run all four
final DEFs equal those of the working builds from which the levels' records
were written, release 1.2's byte for byte.

Verdicts
--------

The run's summary::

  base: SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults, level exit 0
  watermarks: SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  spares: SIGNOFF PASS nelson_qm_spares: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
  pool_empty: SIGNOFF PASS nelson_qm_pool_empty: 31 passed; not applicable: rebuilt, levels, faults, level exit 0

Lines of the two new levels' runs::

  nelson_qm_spares:
  PASS  frozen       5 of 5 items passed, 471 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

  nelson_qm_pool_empty:
  PASS  frozen       5 of 5 items passed, 305 s
  PASS  drc          3 of 3 items passed, 3065 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

============================== ============ ============ ============ ============
Figure                         1.0          1.1          spare base   1.2
============================== ============ ============ ============ ============
worst setup (ns)               +0.983       +0.407       +0.394       +0.128
worst hold (ns)                +0.043       +0.043       +0.043       +0.043
placed cells                   30,998       31,244       31,784       31,784
cell area (um2)                607,985      611,547      618,210      618,210
cells added                    (no start)   246          540          0
cells removed, resized, moved  (no start)   0, 0, 0      0, 0, 0      0, 0, 0
nets rerouted                  (no start)   428          258          109
power, workload (mW)           54.93        54.66        54.67        54.63
static IR drop (%)             0.177        0.181        0.181        0.182
lines, branches covered (%)    99.4, 99.2   99.5, 99.0   99.5, 99.0   99.5, 99.2
mutants caught, all, control   26/30, 19/20 26/30, 19/20 26/30, 19/20 27/30, 19/20
============================== ============ ============ ============ ============

Every level measured 11.783 Mcells/s on the workload run and 10,277 cycles for
the BIST march.

Own checks
----------

Every own check passed on every level::

  reset_xcheck rtl: pass / reset_xcheck nelson_qm: pass / reset_xcheck 6_final: pass
  scan_shift 6_final: pass / scan_shift slow: pass / scan_shift fast: pass
  check_floorplan: pass
  handoff_check: PASS

The hand-off read-back agreed with sign-off's slack to 0.1 ps on release 1.0
and to 0.0 ps on the other three levels. The spare base has no patch of its
own, so its reset check runs release 1.1's RTL and synthesis beside its own
final netlist.
