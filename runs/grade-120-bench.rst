Testbench of the 120 MHz grade
==============================

The 120 MHz grade (release 1.3) has the function of release 1.2 with ``core_clk`` at 8.33 ns. Its source is release
1.2's copy with ``eco/grade_120/grade_120.patch`` applied, which sets ``ID`` to 0x4E514D13, the reset value of
``AVG_INTERVAL`` to 13,339 slots and the core clock of the design file to 8.33 ns. The bench takes its core period
from ``+period_ns``, which sign-off adds from that design file, and already derives its slot length, pacing
steps, BIST time bound and same-cycle trial spacing from it. The lines below are the ones that did not follow the
period, or that checked release 1.2's register values.

Bench changes
-------------

============================================ ================================ =====================================
Line                                         Release 1.2                      Grade
============================================ ================================ =====================================
``CHIP_ID``                                  0x4E514D03                       0x4E514D13
``AVG_INTERVAL`` reset value (regmap run)    11,776                           ``AVG_INTERVAL_RESET``, 13,339
OC-12 pacing interval (paced, holdoff runs)  constant 19,207                  ``round(707.5 ns * 256 / period)``
workload throughput bound                    11.7 Mcells/s                    99.3% of one cell a slot
paced total, upper bound                     none                             11.35 Mcells/s
CONTROL read after an engine or interface    third frame after the release    after the check that the sweep has
hold (reset_soft run)                                                         not yet ended
============================================ ================================ =====================================

``ID`` and the ``AVG_INTERVAL`` reset value belong to the RTL, not to the clock, so they stay constants of the grade
(interface specification, ID). The pacing interval follows the rule of the same section (707.5 ns in units of 1/256
core cycle). It gives 19,207 at 9.43 ns and 21,743 at 8.33 ns, the values of its table. The throughput bound is
0.993 x 1000 / (9 x period) Mcells/s with the period in ns, which is 11.700 at 9.43 ns and 13.245 at 8.33 ns. Both are at or above the
limit of their level (11.7 and 13.2). The paced run keeps its lower bound of 11.30 and its per-port bound.

The sweep after a hold takes 128 slots, 10.9 us at 106 MHz and 9.6 us at 120 MHz. The reset_soft run reads the two
watermarks and ``STATUS`` in the first frames after the release and then checks that no grant reset has yet reached
the bus. With four frames (10.2 us) before the check, the released bench failed that check at 8.33 ns in both
phases (``engine_hold: the sweep ended before its watermark reads``). The ``CONTROL`` read now follows the check, so
three frames (7.7 us) precede it. The check itself is unchanged.

Lines that hold a time in nanoseconds and were kept are the pacing tolerance (120 ns) and the 600 ns bound after
``port_ready`` falls, both set by the departure bus on ``arr_clk``, and the time-outs, watchdogs, the 600 us paced
window and the fixed SPI schedules of the same-cycle trials. Each is at least as tight in nanoseconds as before, and
each has more core cycles in it at 8.33 ns. The fifo_full run sets its own 50 ns core clock for the floods and
restores the nominal period afterwards.

Runs
----

The grade bench runs are sign-off runs of ``signoff/nelson_qm_120.toml``, which names the grade's design file with
its file paths pointing into the patched copy. Each is ``--only lock,design,bench`` with four threads. The released
bench on the grade RTL ran in sign-off as well, from a design file that took release 1.2's bench, and is now repeated
as a probe (see Commands).

=========== ============================= ============================ ==========================================
Run         Released bench, grade RTL     Grade bench, grade RTL       Note
=========== ============================= ============================ ==========================================
workload    pass, 13.339 Mcells/s         pass, 13.339 Mcells/s        bound 11.7 before, 13.245 now
paced       pass, 12.8028 Mcells/s        pass, 11.3078 Mcells/s       19,207 before, 21,743 now
bist        fail (ID)                     pass, 10,277 cycles
reset_pin   fail (ID)                     pass
reset_soft  fail (ID, sweep ended twice)  pass
startup     fail (ID)                     pass
drops       fail (ID)                     pass
same_slot   fail (ID)                     pass
rm_rewrite  pass                          pass
holdoff     pass                          pass                         paced at the grade's interval now
fifo_full   pass                          pass
regmap      fail (ID, ``AVG_INTERVAL``)   pass
=========== ============================= ============================ ==========================================

With the grade bench, sign-off reported::

  PASS  bench        17 of 17 items passed, 81 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_mcells_per_s=13.339 bench_paced_mcells_per_s=11.308 bench_bist_cycles=10277

The workload run measured 13.339 Mcells/s for arrivals and departures over 149.9 us, which is one cell in every
slot. The paced run measured 11.3078 Mcells/s over the eight ports, as the programmed interval of 707.5 ns gives
(eight times 1.4134 Mcells/s). The core clock item read ``period_ns is 8.33; the runs applied 8.33 ns``.

Coverage and mutants of the grade bench on the grade RTL (``--only lock,design,bench,coverage,mutants``, 12 minutes):

============================ ============================ ============================
Figure                       Bar                          Measured
============================ ============================ ============================
lines                        90%                          99.45% (1,093 of 1,099)
branches                     90%                          99.21% (499 of 503)
mutants, all                 26 of 30                     27 of 30 (1 proved equivalent, 2 set aside)
mutants, control logic       14 of 20                     19 of 20
============================ ============================ ============================

The survivors are mutants 10, 11 and 16 of the whole draw and 97 of the control draw, the same as in release 1.2
(runs/mutant-tests.rst). Mutant 16, a ``bist_fail`` held clear in the conn wrapper, is the one that the BIST fault
check catches outside the sign-off bench.

Probes
------

The probes below are not part of the patch.

============================================== ================================================================
Probe                                          Result
============================================== ================================================================
grade bench on release 1.2's RTL, 8.33 ns      bist, reset_pin, reset_soft, startup, drops, same_slot and
                                               regmap fail on ``ID``, and regmap also on ``AVG_INTERVAL``,
                                               while workload and paced measure 13.339 and 11.3078 Mcells/s
grade bench programming 19,207, 8.33 ns        paced run measures 12.8028 Mcells/s and fails the upper bound
grade bench with a scheduler that skips one    workload measures 12.505 Mcells/s and fails the bound of
pick in sixteen, 8.33 ns                       13.245, which the released bound of 11.7 would have passed
grade bench on release 1.2's RTL, 9.43 ns      only the ``ID`` and ``AVG_INTERVAL`` checks fail; workload
                                               11.783 Mcells/s, paced 11.3089 Mcells/s, as released
============================================== ================================================================

Failing lines of the probes, in the order of the table::

  ERROR 13006.0 ns: ID reset value: register 0x00 reads 0x4e514d03, expected 0x4e514d13 (mask 0xffffffff)
  ERROR 40784.8 ns: AVG_INTERVAL reset value: register 0x08 reads 0x00002e00, expected 0x0000341b (mask 0xffffffff)
  ERROR 838081.0 ns: paced departures 12.8028 Mcells/s, above 11.35
  ERROR 484664.1 ns: throughput 12.505 Mcells/s is below 13.245
  ERROR 43130.8 ns: AVG_INTERVAL reset value: register 0x08 reads 0x00002e00, expected 0x0000341b (mask 0xffffffff)

The last probe shows that the derived lines give release 1.2's values at 9.43 ns, so one bench serves either
period.

The probes and the released bench on the grade RTL were first run in the sign-off bench and later repeated in the
simulator with the committed patches. Every figure, verdict and quoted line above is the same in both, and so are
the released bench's two ``the sweep ended before its watermark reads`` lines (247,481.0 and 328,901.0 ns). The
only difference is the time of the reset_pin run's ``ID`` error, which no probe checks. It is 220,068.0 ns in the
simulator against 220,063.0 ns at 8.33 ns, and 222,608.0 ns against 222,614.0 ns at 9.43 ns.

Commands
--------

The grade bench runs and the coverage and mutant run::

  make eco-source GRADE=120
  signoff run signoff/nelson_qm_120.toml --only lock,design,bench -j 4 --out build/signoff/nelson_qm_120.bench
  signoff run signoff/nelson_qm_120.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/nelson_qm_120.mutants

The first run was repeated with the committed configuration and gave the same figures::

  PASS  bench        17 of 17 items passed, 72 s
  figures: bench_mcells_per_s=13.339 bench_paced_mcells_per_s=11.308 bench_bist_cycles=10277

The released bench on the grade RTL and the four probes run in the simulator::

  make bench-probes GRADE=120

The rule builds release 1.2's copy (``make eco-source ECO=pool_empty``) and runs ``scripts/bench_probe.py`` five
times. The script copies ``rtl/`` from one design file and ``tb/`` from another into a work folder, applies the
probe's patches to the copy, runs the named bench runs at the given core period, and checks the outcome. Each run
that must fail must end with ``BENCH FAIL`` on its own checks and report no error other than the allowed ones, every
other run must pass, and the quoted lines and ``FIGURE`` values must appear exactly. A run that cannot start, ends
without a verdict or passes its time-out fails the probe. The patches are
``tests/cases/grade_120_probe_pace_19207.patch``, which programs 19,207 in the bench, and
``tests/cases/grade_120_probe_throttle.patch``, which makes the scheduler drop every sixteenth pick step. The five
took 82 s with two runs at a time. ``make bench-probes-broken GRADE=120`` runs the 19,207 probe without its patch,
which must fail because the paced run then passes at 11.3078 Mcells/s.

Not run
-------

The gate-level runs of the bench and a whole sign-off of the grade were made later, in the release run of release
1.3 (runs/signoff-release-1.3.rst), where the grade passed. The reset check's bench had its own core period of
9.43 ns. It now takes ``+period_ns`` from the level's design file as the sign-off bench does, and the grade's reset
check runs at 8.33 ns (runs/signoff-release-1.3.rst). The probes were run on the RTL only.

The RM latency and BIST fault checks take the level's design file and its core period, and were run on the
grade's RTL and on release 1.2's::

  make rm-latency bist-fault GRADE=120
  make rm-latency bist-fault ECO=pool_empty

Both passed on both levels.

================================ ================================ ================================
Check                            Release 1.2, 9.43 ns             Grade, 8.33 ns
================================ ================================ ================================
RM latency, bist run             128 cells, worst 8 cycles        128 cells, worst 8 cycles
RM latency, drops run            6 cells, worst 8 cycles          6 cells, worst 8 cycles
RM latency, rm_rewrite run       8 cells, worst 8 cycles          8 cells, worst 8 cycles
BIST fault, no fault             ``STATUS`` 0x00000022            ``STATUS`` 0x00000022
BIST fault, seven macros         each sets its own fail bit       each sets its own fail bit
================================ ================================ ================================

The other nine bench runs carry no backward RM cell. Lines of the grade's runs::

  rm_latency: run rm_rewrite, 8 backward RM cells, worst pick to push 8 core cycles at 820801.7 ns, limit 8
  rm_latency rtl: pass
  bist_fault rtl conn: STATUS 0x00001022, bist_fail 0010000, pass, 10.4 s
  bist_fault rtl: pass

The broken cases of both checks (``tests/cases/rm_latency_broken.patch`` and ``tests/cases/bist_fault_broken.patch``)
also apply to the grade's copy and are caught there, with a worst pick to push of 9 core cycles in rm_rewrite and
``bist_fail`` 0000000 in the conn case, while the bench passes. The coverage and mutant run was not repeated with
the committed configuration. In the first grade bench run the twelve runs took 43 s against the 40 s that the design
file asks for, as in release 1.2, and the repeated run gave no such note.
