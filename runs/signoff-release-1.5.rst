Release runs of release 1.5
============================

Each run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone with an empty ``build/`` and an empty home
folder, on the machine's 15 cores. It builds release 1.0, the three ECO levels, the 120 MHz grade, the low-power
respin and the die from committed files, and signs off eight levels four at a time, each with the project's own
checks.

Run of ee5eebb
--------------

The first release run, of commit ee5eebb, took 64 minutes and failed.

============================ ================================================================================
Level                        Result
============================ ================================================================================
``nelson_qm``                SIGNOFF PASS, own checks pass
``nelson_qm_watermarks``     SIGNOFF PASS, own checks pass
``nelson_qm_spares``         SIGNOFF PASS, own checks pass
``nelson_qm_pool_empty``     SIGNOFF PASS, own checks pass
``nelson_qm_120``            SIGNOFF PASS, own checks pass
``nelson_qm_lp``             SIGNOFF PASS, own checks pass
``nelson_qm_lp120``          SIGNOFF PASS (31 checks), scan shift and routed floorplan checks failed
``nelson_qm_lp106``          SIGNOFF FAIL on record alone (no rows yet), scan shift and routed floorplan failed
============================ ================================================================================

The record check of ``nelson_qm_lp106`` failed because signoff/nelson_qm_lp106 had no rows in runs/signoff.csv. A
``--record`` run on the same build gave SIGNOFF PASS with 30 checks, and its rows were committed in 37f562c.

The scan shift simulation and the routed floorplan check trace every chain from ``scan_in`` to ``scan_out`` through
the netlist. On the die each ``scan_out`` pad is driven by the AND gate ``scan_out_gate_N`` of the chain's tail and
``test_mode``, and both traces stopped at that gate and reported the chains as broken at their tails. Commit 0e4e7e3
lets the traces pass a ``scan_out_gate_*`` only when its other input is the ``test_mode`` pad's net, and ``make
RESPIN=die scan-shift-gate-broken`` shows the trace failing on a copy with that input tied to the chain. With it the
reset check, scan shift with zero delay and with SDF at the slow and fast corners, the routed floorplan check, the
hand-off read-back and ``scan-out-low`` passed on that build at both clocks.

That build was the die before the scheduler's list link mend (runs/die-list-link.rst), which changed its netlist and
layout.

Run of bf0582f
--------------

The release run of commit bf0582f took 73 minutes 49 seconds and exited with 0. Every level gave SIGNOFF PASS with
the release bars, and every own check passed on every level:

::

    base: SIGNOFF PASS nelson_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults, level exit 0
    watermarks: SIGNOFF PASS nelson_qm_watermarks: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    spares: SIGNOFF PASS nelson_qm_spares: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    pool_empty: SIGNOFF PASS nelson_qm_pool_empty: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    grade_120: SIGNOFF PASS nelson_qm_120: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    respin_lp: SIGNOFF PASS nelson_qm_lp: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    die_106: SIGNOFF PASS nelson_qm_lp106: 31 passed; not applicable: rebuilt, levels, faults, level exit 0
    die_120: SIGNOFF PASS nelson_qm_lp120: 31 passed; not applicable: rebuilt, levels, faults, level exit 0

======================== ========== ========= ============= ============ ==============
Level                    Setup      Hold      Power (core)  Placed cells Mutants caught
======================== ========== ========= ============= ============ ==============
``nelson_qm``            +0.983 ns  +0.043 ns 54.93 (27.66) 30,998       26 of 30
``nelson_qm_watermarks`` +0.407 ns  +0.043 ns 54.66 (27.79) 31,244       26 of 30
``nelson_qm_spares``     +0.394 ns  +0.043 ns 54.67 (27.79) 31,784       26 of 30
``nelson_qm_pool_empty`` +0.128 ns  +0.043 ns 54.63 (27.80) 31,784       27 of 30
``nelson_qm_120``        +0.322 ns  +0.068 ns 58.43 (30.52) 31,585       27 of 30
``nelson_qm_lp``         +0.355 ns  +0.059 ns 56.90 (11.43) 26,382       26 of 30
``nelson_qm_lp106``      +1.158 ns  +0.091 ns 57.04 (11.61) 26,417       26 of 30
``nelson_qm_lp120``      +0.521 ns  +0.091 ns 63.20 (12.96) 26,417       26 of 30
======================== ========== ========= ============= ============ ==============

Power is in mW on each level's steady-traffic window at the typical corner. On the die, the reset check, the scan
shift with zero delay and with SDF at the slow and fast corners, the routed floorplan check, the hand-off views with
their read-back and ``scan-out-low`` passed at both clocks, for example at 8.33 ns::

    reset_xcheck 6_final: pass
    scan_shift slow: pass
    scan_shift fast: pass
    check_floorplan: pass
    scan_out_low 6_final: pass, scan_out[3:0] 0 after reset in 3 runs (workload, reset_pin, tail_drive)

The die's final DEF from this run is byte for byte the one of the ``--record`` runs (runs/die-list-link.rst), and
every figure of both die levels equals theirs. The GDS files differ only in the header's date.

The six released levels were also rebuilt from release 1.4's commit 92180ac in a clean clone (``make final-def
ECO=pool_empty``, ``GRADE=120`` and ``RESPIN=lp``, 2 minutes 36 seconds). The final DEF of each level
(``results/.../6_final.def``, and ``nelson_qm.final.def`` where that release writes it) from this run is byte for byte
the one of that rebuild, so the released layouts are unchanged by the die's commits.
