Testbench of the die for both clocks
====================================

The die (release 1.5) is release 1.4's gated RTL with ``eco/die/die.patch``, which adds ``CORE_CLOCK`` at 0x0F and
sets ``ID`` to 0x4E514D24. One bench serves both levels: release 1.4's, with the changes below. Sign-off runs it from
``design.json`` at 9.43 ns for ``nelson_qm_lp106`` and from ``design_120.json`` at 8.33 ns for ``nelson_qm_lp120``,
and the bench takes its period from ``+period_ns``. The design file keeps its twelve runs, the most that the bench
check allows, so each new check went into a run that already had the conditions it needs.

Bench changes
-------------

=============================================== ===================================== ============================================
Line                                            Release 1.4                           Die
=============================================== ===================================== ============================================
``CHIP_ID``                                     0x4E514D23                            0x4E514D24
``CORE_CLOCK`` (regmap)                         0x0F in the unlisted addresses        reset value 0 in the sweep after power-up;
                                                                                      count after two windows, again after writes
                                                                                      of 0 and of all ones (read-only)
``CORE_CLOCK`` (reset_pin)                      none                                  0 right after the pin reset, count after the
                                                                                      40 us of traffic
``CORE_CLOCK`` across an interface hold         none                                  one read in regmap's 30 us hold, eleven reads
(regmap)                                                                              2.52 us apart over 2.5 windows after release
OC-12 pacing interval (paced, holdoff)          constant 19,207                       ``int'(707.5 * 256 / period)``
workload throughput bound                       11.7 Mcells/s                         99.3% of one cell a slot
workload window                                 not printed                           FIGURE ``steady_from_ns``, ``steady_to_ns``
paced total, upper bound                        none                                  11.35 Mcells/s
``CONTROL`` read after a hold (reset_soft)      third frame after the release         after the check that the sweep has not ended
discards (reset_soft)                           count equal to the model's, which     three arrivals on new grants ahead of the
                                                may be zero                           held-back marker; the count must rise by 3
``AVG_INTERVAL`` at a period other than         not written                           13,339 written after power-up in every run
9.43 ns                                                                               but the workload run
=============================================== ===================================== ============================================

The count check takes the valid bit and a count within 2 of 1,024 x 10.0 / period (1,085.9 at 9.43 ns, 1,229.3 at
8.33 ns). The interface specification allows one count either way for the synchronizer. The bench allows two, so that
a window whose end falls on a core edge cannot fail it. The pacing, throughput bound, paced upper bound and
``CONTROL`` read are the 120 MHz grade's changes (runs/grade-120-bench.rst), made without a period switch, so that
the same lines hold at 9.43 ns. The ``AVG_INTERVAL`` write follows the interface specification (ID): the reset value
is 1.0 ms at 106 MHz only, and software writes 13,339 at 120 MHz. It stays out of the workload run and the setup
before it, whose timeline the locked goals hold. Pin resets inside a run (reset_pin, startup, same_slot) put
``AVG_INTERVAL`` back to 11,776, and the bench does not write it again there, so that their timed trials stay as
they were.

The interface-hold reads found a fault in the first RTL of the die. The meter's ``arr_clk`` window counter took the
interface reset, which an interface hold asserts, while the core side went on counting. The first window after a
hold then spanned the hold, and ``CORE_CLOCK`` read a wrong count with valid set for about 10 us (959 at 106 MHz and
1,620 at 120 MHz in a probe with a 25 us hold), on either side of the 120 MHz threshold. The counter now takes the
interface's pin reset alone. The read during the hold does not catch the fault: it still read the last good count.

Runs
----

Sign-off runs with ``--only lock,design,bench`` and six threads, on copies of the die's source with the final bench:

=========================== =================== ===================
Figure                      9.43 ns             8.33 ns
=========================== =================== ===================
runs passing                12 of 12            12 of 12
mcells_per_s                11.783              13.339
paced_mcells_per_s          11.3089             11.3078
bist_cycles                 10,277              10,277
steady_from_ns              341,074.1           333,744.1
steady_to_ns                510,814.1           483,684.1
``CORE_CLOCK``              1,086               1,229 to 1,230
``AVG_INTERVAL`` writes     none                13,339, in 11 runs
bench check                 89 s                92 s
sum of the runs             72 s                74 s
=========================== =================== ===================

The windows equal the locked ones (341,074.1 to 510,814.1 ns and 333,744.1 to 483,684.1 ns). The runs take 72 to
74 s in all. Release 1.4's bench was not timed beside them on the same machine, so no comparison is given.

Seen failing
------------

Each new line was run once on a bad input, as a copy of the RTL or the bench built as sign-off builds its bench:

============================================ ====================================================================
Bad input                                    Result
============================================ ====================================================================
meter count 3 high                           regmap and reset_pin fail at both periods: ``CORE_CLOCK reads
                                             0x80000441, expected valid and 1085.9 within 2``; 1,232 and 1,233
                                             against 1,229.3 at 8.33 ns
valid set at reset                           regmap and reset_pin fail: ``CORE_CLOCK reset value: register 0x0f
                                             reads 0x80000000``
``CORE_CLOCK`` cleared by a write            regmap fails: ``CORE_CLOCK after writing zero ... reads 0x00000000``
RTL with ``ID`` 0x4E514D23                   bist, reset_pin, reset_soft, startup, drops, same_slot and regmap fail
discard arrivals left out of the bench       reset_soft fails: ``CNT_DISCARDS 0 ... model 0 to 0``
``CNT_DISCARDS`` counter gate held shut      reset_soft fails at 439,404.1 ns (9.43 ns) and 434,334.1 ns (8.33 ns):
                                             ``CNT_DISCARDS 0 after three arrivals ahead of the marker, 0 before,
                                             model 3 to 3``; release 1.4's bench passes with it (runs/lp-gate-probes.rst)
19,207 programmed at 8.33 ns                 paced fails: ``paced departures 12.8029 Mcells/s, above 11.35``
meter reset by the interface hold (the       regmap fails at both periods: ``ERROR 1789900.8 ns: regmap, CORE_CLOCK
first RTL)                                   after interface_hold: CORE_CLOCK reads 0x80000323, expected valid and
                                             1085.9 within 2``; 0x800005ef against 1229.3 at 8.33 ns
``AVG_INTERVAL`` written in the workload     the bench passes, but the window moves to 336,284.1 to 486,224.1 ns,
run at 8.33 ns                               about 30 slots, and the locked goals of the window fail on it
============================================ ====================================================================

The gate probe is ``scripts/gate_probe.py`` with ``--gate 'qm_regs:g_counter[2].u_gate_counter:other'`` on the
die's design file and on release 1.4's.

Not run here
------------

Coverage, mutants and the gate-level runs of the bench belong to the whole sign-off runs (runs/signoff-release-1.5.rst).
The buffer of a discarded arrival is not specified by the interface specification. The RTL keeps it outstanding until
the next sweep, and the discard check does not depend on it.
