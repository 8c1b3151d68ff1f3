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
