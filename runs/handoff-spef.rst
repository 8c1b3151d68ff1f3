Hand-off parasitics from the sign-off extraction engine
=======================================================

The release run of commit 55c8d02 (runs/signoff-release-1.1.rst) failed release 1.1's hand-off read-back on two
figures::

  FAIL setup func slow_1p08V_125C: 0.360 ns against sign-off's 0.407 ns, off by -0.047 ns
  FAIL setup bist slow_1p08V_125C: 0.360 ns against sign-off's 0.407 ns, off by -0.047 ns

Cause
-----

The hand-off SPEF came from the layout tool's own extraction of its final database, and sign-off extracts with
OpenROAD's OpenRCX from the final DEF. Both read the platform's rules file (byte-identical to the kit's OpenRCX rules)
and both scale capacitance by the SPEF's unit for the slow and fast corners. Over the 31,446 nets of release 1.1's
final DEF, the slow-corner files of the release run compare as follows (totals of the ``*D_NET`` lines, hand-off
against sign-off):

============================== ============== ==============
Figure                         Hand-off       Sign-off
============================== ============== ==============
total capacitance              315.2 pF       307.9 pF
of it coupling                 160.5 pF       218.0 pF
total resistance               6.136 Mohm     6.160 Mohm
file size                      52.9 MB        36.1 MB
============================== ============== ==============

Net by net, the hand-off capacitance was 2.4% above sign-off's in total, 2.9% at the median net and 10% at the 95th
percentile, while resistance agreed within 1%. The ECO's worst path, 19 stages from ``u_engine/outstanding[1]`` to
``u_regs/outstanding_high[4]`` on wires stretched by the ECO's placement, added this up to 47 ps. On release 1.0 in
the same run the read-back had passed, 8.8 ps apart at most (hold, bist, slow corner).

Giving the layout tool's extraction OpenRCX's settings explicitly (``-max_res 50``, ``-cc_model 10``,
``-context_depth 5``, ``-coupling_threshold 0.1``, singly and together) wrote a file byte-identical to its default
one, so the difference lies in the engine, not in its settings. Smaller reaches for coupling and context moved the
figure, but choosing them to meet sign-off would be a fit with no physical reason, and was not taken.

Fix
---

``flow/handoff_spef.tcl`` now runs in OpenROAD (``EXTRACT_SCRIPT`` in the Makefile) on the signed-off DEF
(``nelson_qm.final.def``) with the kit's LEFs, which keep the technology LEF's per-cut resistance, and extracts with
``define_process_corner`` and ``extract_parasitics`` on the platform's rules. The corner files are written as before.
OpenRCX writes only nets with routed metal, so the port nets stay out without a list. The extraction of release 1.1
took 15 s on 4 threads. A first try that passed a list of the routed nets to ``write_spef -nets`` ran for half an
hour and then crashed OpenROAD (``free(): invalid next size``); where the time went was not traced.

In the second release run (commit d8cfdb3, runs/signoff-release-1.1.rst) each of the six hand-off SPEF files, three
corners of each release, differed from sign-off's file of the same corner only in its ``*DATE`` line.

Read-back after the fix
-----------------------

``make ECO=watermarks handoff-check`` on the working tree, against the whole sign-off report of the release 1.1
layout, then passed with every figure equal to sign-off's to 0.1 ps, for example::

  setup bist     slow_1p08V_125C    0.4065   0.4065 -0.0000
  setup func     slow_1p08V_125C    0.4065   0.4065 -0.0000
  hold  func     fast_1p32V_m40C    0.0431   0.0431 +0.0000
  handoff_check: PASS

``make ECO=watermarks handoff-check-broken`` still failed on each of its six planted faults (a cut abstract, a cut
typical model, a missing fast model, a cut fast SPEF, the fast SPEF given as the slow one, and shift constraints in
place of func). The check now compares two files from one engine, so its tolerance of 25 ps covers the timer
sessions alone, and the read-back mainly guards the netlist, the constraints, the annotation of every net and the
pairing of corners and files.

Not changed: the SDF for the timed scan shift simulation and the stage timing reports still use the layout tool's
extraction, and their figures are not compared with sign-off's.
