Early sign-off of every level in CI
===================================

Until 47a537a, CI ran ``signoff run --early`` on three levels only: release 1.0
(``nelson_qm``) and the die at each clock (``nelson_qm_lp106``, ``nelson_qm_lp120``), each on
the DEF that CI places. The ECO levels, the 120 MHz grade and the low-power respin were held to
their constraints, lock rows and exceptions only by the whole sign-off, which runs outside CI.

``make ci-early`` (03591b1) now runs the early sign-off on those five levels, with each level's
own configuration, on the synthesized netlist that the configuration names. CI places none of
them: the ECO levels are built on routed databases and the grade and respin through the whole
flow, and placing the grade and respin would add about two and a half minutes each to a CI run
that already stood at 18.2 of its 20 minutes. The five runs go side by side on three cores each.

Verdicts
--------

Run of ``make ci-early`` at 03591b1, synthesis already done, 56 s wall time::

    nelson_qm_watermarks  SIGNOFF PARTIAL  lock 2/2, exceptions 3/3, constrained 33/33, sdc 40/40
    nelson_qm_spares      SIGNOFF PARTIAL  lock 2/2, exceptions 3/3, constrained 33/33, sdc 40/40
    nelson_qm_pool_empty  SIGNOFF PARTIAL  lock 2/2, exceptions 3/3, constrained 33/33, sdc 40/40
    nelson_qm_120         SIGNOFF PARTIAL  lock 3/3, exceptions 3/3, constrained 33/33, sdc 44/44
    nelson_qm_lp          SIGNOFF PARTIAL  lock 3/3, exceptions 3/3, constrained 33/33, sdc 40/40

=====================  ===============  ==========  ==================  =============
level                  timed endpoints  exceptions  excepted endpoints  max delay, ns
=====================  ===============  ==========  ==================  =============
nelson_qm_watermarks   39,228           18          5,080               9.43
nelson_qm_spares       39,228           18          5,080               9.43
nelson_qm_pool_empty   39,244           18          5,092               9.43
nelson_qm_120          39,244           19          5,094               8.33
nelson_qm_lp           39,764           18          5,264               9.43
=====================  ===============  ==========  ==================  =============

``nelson_qm_spares`` names release 1.1's synthesis, so its run times the same netlist as
``nelson_qm_watermarks`` against its own lock rows.

Failure seen
------------

In a scratch copy of 03591b1 with the two ``set_output_delay`` lines of ``arr_hold`` taken out
of ``constraints/ports_mission.sdc``, ``make ci-early`` exited 2. Four levels failed, and the
grade, which reads its own constraints, passed::

    nelson_qm_lp: SIGNOFF FAIL nelson_qm_lp (not signed off): 3 passed; failed: constrained; ...
    nelson_qm_watermarks: SIGNOFF FAIL nelson_qm_watermarks (not signed off): 3 passed; failed: constrained; ...
    nelson_qm_120: SIGNOFF PARTIAL nelson_qm_120 (not signed off): 4 passed; ...
    nelson_qm_pool_empty: SIGNOFF FAIL nelson_qm_pool_empty (not signed off): 3 passed; failed: constrained; ...
    nelson_qm_spares: SIGNOFF FAIL nelson_qm_spares (not signed off): 3 passed; failed: constrained; ...
            fail output_delay/func: 1 outputs have no set_output_delay: arr_hold
            fail output_delay/bist: 1 outputs have no set_output_delay: arr_hold

The scratch copy took 75 s, its four syntheses included.

CI cost
-------

A CI run of 03591b1 from a clean clone with an empty home folder passed in 17 min 25 s, with
nothing else running on the machine, and gave the same five verdicts. The run of 524e252, before
this step, took 18.2 minutes beside a four-core simulation run, so the two are not a measure of
the step. Measured alone, the step takes 56 s with synthesis done and 75 s with its four
syntheses.

Not judged
----------

On a netlist the early run judges no taps, and with the scan chains not yet stitched it does
not judge inputs that drive nothing yet, whether the scan outputs have a delay, or whether the
exceptions match a path. These five levels are held to those items by the whole sign-off alone.
