Surviving mutants of the low-power respin
=========================================

The sign-off mutant run of the low-power respin (level ``nelson_qm_lp``, release 1.4) passed both bars. Over all, 26
of 30 mutants were caught and 2 were set aside by rule. In the control draw 17 of 20 were caught and 3 more were
proved equivalent. Seven mutants survived. Five of them make the same change to the same statement as a release 1.0
survivor analysed in ``runs/mutant-tests.rst``. Where a line number differs, the respin's clock gates moved it.
Mutants 108 and 110 are new. Mutant 110 is now caught by engine holds added to the reset_soft run of the respin's
bench. Mutant 108 is masked for every stimulus that the interface specification allows.

Mutants
-------

======  ===========  ====================================================  ==========================================
Number  Release 1.0  Change                                                Verdict
======  ===========  ====================================================  ==========================================
10      10           link3 wrapper reloads its output register in every    equivalent
                     BIST cycle, not only after a read
11      11           ``hold_request_arr`` ignores ``accepting``            latency only
17      16           conn wrapper's ``bist_fail`` is never set             caught by the BIST fault check
29      32           rate scaling saturates from exponent 34, not 32       equivalent
95      97           ``arr_logic_reset`` uses ``arr_flush`` where          masked
                     ``!arr_flush`` is written
108     none         the arrival receiver's ``frame_in`` has no reset      masked
110     none         ``core_fifo_reset`` inverted in                       caught by the new engine holds
                     ``core_fifo_reset && flush``
======  ===========  ====================================================  ==========================================

Mutants analysed for release 1.0
--------------------------------

The reset controller is unchanged in the respin. The respin turns the load enables of the wrappers' output
registers and of the RM rewrite unit's pipeline registers into clock gates opened by the same conditions, so each
earlier argument still applies.

Mutant 10. The output register of the link3 wrapper now loads through a clock gate whose enable is ``read_issued``.
The mutant widens that enable during ``bist_en`` as before, and every extra load still copies an ``A_DOUT`` that
equals ``dout``. The bounded proof was not repeated on the respin's wrapper.

Mutant 11. The ``accepting`` register of the engine and the ``arr_hold`` logic of the arrival receiver are
unchanged, so ``arr_hold`` still rises one ``arr_clk`` cycle later at the start of a hold. The latencies in
``runs/mutant-tests.rst`` were measured on release 1.0 and were not measured again.

Mutant 17. The BIST fault check (``runs/bist-fault.rst``) was run with the respin's design file. Without a fault
and with a conn fault it passes on the RTL (STATUS 0x00000022 and 0x00001022). With the mutant applied, the conn run
fails::

  bist_fault m17 conn: STATUS 0x00000022, bist_fail 0000000, FAIL, exit 1, bist_fail 0000000, expected 0010000, the bench did not fail on the STATUS read, 1 error lines, 27.1 s

Mutant 29. The scaling logic between the two pipeline stages of the RM rewrite unit is combinational and unchanged.
Stage A now loads through a gate opened by ``start`` and stage B through one opened by ``valid_a``, which is what
their load enables did. The ER of a backward RM cell therefore still depends only on the inputs of its own start,
and a scaled rate at exponent 24 or 25, saturated or not, is still above ``TR``, so ``min(TR, max(FS, scale))``
gives ``TR`` in both versions. The bounded proof was not repeated on the respin's unit.

Mutant 95. The departure sender and the arrival receiver still take ``arr_rst_n`` as an asynchronous reset, and the
sender's gated bus word register opens its gate while its reset is low. The extra ``arr_clk`` cycle of interface
reset after a legal pin reset therefore still falls inside ``arr_hold`` and inside the flush, as described for
release 1.0.

Mutant 110
----------

In the RTL, the term ``core_fifo_reset && flush`` keeps the core sides of both FIFOs in reset from a core reset
through the flush that follows it, until ``flush_ack`` takes over. With the mutant, ``core_fifo_reset`` toggles on
every core cycle from the second cycle of a flush until ``flush_ack`` rises. After a pin reset this does no harm,
because the engine is held and the arrival sides of both FIFOs are already in reset and empty. After an engine or
interface hold from operation, the RTL resets the core side only once the arrival side has been reset. The mutant
resets the departure FIFO's write pointer one core cycle after ``flush`` rises, before ``arr_flush`` reaches the
read side.

The read side sees the write pointer jump two ``arr_clk`` edges later. If the FIFO was empty with its pointers away
from their reset value, it no longer looks empty. When the first ``arr_clk`` edge after ``flush`` rises comes more
than one core period later (a window of 0.57 ns, the difference of the two periods), the sender pops on the same edge
on which ``arr_flush`` rises. It then sends an old entry of the FIFO as a whole descriptor. At any other phase
``arr_flush`` resets the read side first. The window takes about one hold in 18, and the hazard needs an idle
departure bus. In an interface hold, ``arr_rst_n`` resets the sender before the pop can happen, so the hazard is
masked there. The arrival FIFO's write side can also see a wrong free count for one cycle at the same phase. No run
exercises that path.

The bench's other holds come during traffic or around a grant reset, when the departure FIFO is seldom empty
and idle at the critical phase, so none hit it. The new engine holds sit in reset_soft, after the flush trials:

- Traffic stops, the buses go quiet, and POOL_SIZE is set to 0. With no cell queued and no grant allowed, the chip
  has no descriptor to send.
- 18 engine holds follow, each released by the next SPI frame. The last ``spi_sclk`` edge of each hold write is
  placed in the middle of a core cycle whose closing edge falls in one of 18 phase bins of ``arr_clk``, each 0.56
  ns wide. The holds therefore take effect at phases spread over a whole ``arr_clk`` period, each step narrower than
  the 0.57 ns by which the core edge moves against ``arr_clk`` per cycle. This holds whatever the latency from the
  SPI write to the flush.
- No departure frame may start between a hold and its release. The specification allows a hold only to finish a
  descriptor that has already started, and here there is none. After each release, the grant reset and the marker
  are awaited before the next hold.
- POOL_SIZE is then set back to 64 and the run goes on as before.

The check was seen to fail on the mutant:

==============================  ====================  ====================  ===========  ===========
reset_soft run                  RTL                   Mutant 110            Mutant 108   Mutant 95
==============================  ====================  ====================  ===========  ===========
Simulator, four-state           BENCH PASS, 0 frames  BENCH FAIL, 4 errors  BENCH PASS   BENCH PASS
Verilator, as the sign-off      BENCH PASS            BENCH FAIL, 4 errors  not run      not run
==============================  ====================  ====================  ===========  ===========

One hold of the 18 sent a stale grant of epoch 4, written three grant resets earlier::

  ERROR model: descriptor epoch 4, current 7
  ERROR model: grant of buffer 48 in state BUFFER_FREE, head of the free list 0
  ERROR model: 1 buffers granted and unreturned, POOL_SIZE 0
  ERROR 949881.2 ns: departure frame after an engine hold at 947216.2 ns with nothing to send
  reset_soft: 1 departure frames in 18 engine holds with nothing to send

Mutant 108
----------

``frame_in`` is the input register of ``arr_frame``. Without its reset, it keeps sampling ``arr_frame`` while
``arr_rst_n`` is low. The rest of the receiver is still reset, so ``in_frame`` and ``position`` stay at zero, nothing
is pushed, and at most word 0 of the assembly register is loaded. Every frame loads word 0 again before its push. The
mutant therefore differs from the RTL only when ``arr_frame`` is high at the last ``arr_clk`` edge before
``arr_rst_n`` is released. It then starts a frame one word early.

``arr_rst_n`` is low during a pin reset, until the flush has reached the interface, and during an interface hold.
In both cases ``arr_hold`` is high from the start. The sender may then begin at most two more descriptors within
four cycles, so the bus is idle well before the release. A pin pulse lasts at least 32 ``arr_clk`` cycles, and an
interface hold lasts at least one SPI frame. In test mode ``arr_rst_n`` follows the pin, and the same rule applies.
A bench that keeps to the specification cannot drive ``arr_frame`` high at a release, so no test can catch the
mutant.

A probe counted ``arr_clk`` edges in a copy of the respin's bench, taken before the new holds were added, over all
twelve runs on the RTL. The counter stays out of the respin's bench.

==================================================================  =====
Count over the twelve runs                                          Value
==================================================================  =====
``arr_clk`` edges with ``arr_rst_n`` low                            7,466
of those with ``arr_frame`` high (frames ending inside a reset)     27
releases of ``arr_rst_n``                                           43
releases with ``arr_frame`` high at the last edge before them       0
==================================================================  =====

Runs
----

The mutants were applied by hand to copies of the respin's RTL. The bench runs used the simulator, and the reset_soft
runs of the RTL and mutant 110 were also built with Verilator, as the sign-off builds its bench. The whole bench,
with the new holds, was run on the respin's RTL, and all twelve runs pass. The workload and paced runs are unchanged,
and their figures are the same as before: 11.783 and 11.309 Mcells/s, and the BIST takes 10,277 cycles.

==============================================  ============  ============
reset_soft run                                  Before        After
==============================================  ============  ============
Simulated time                                  970 us        1,293 us
SPI frames                                      203           246
Verilator, wall time on one machine, run alone  2.8-3.2 s     5.6-5.8 s
==============================================  ============  ============

The holds run through 18 sweeps of the engine's tables, which are slow to simulate. Fewer holds would leave gaps
between the phases that the hazard can fall in. The sign-off's bench took 68 s for its twelve runs, already above
its 40 s target. The holds added 2.6 to 2.8 s in the Verilator runs above.

The bench change sits in the respin's patch, ``eco/lp/lp.patch``. It touches ``tb/nelson_qm_tests.svh`` only.

Open
----

The respin's whole sign-off run with ``--record``, with the new holds in its bench, then caught mutant 110 in the
sign-off's own run: 26 of 30 over all (survivors 10, 11, 17 and 29, two set aside by rule) and 18 of 20 in control
logic (survivors 95 and 108, three others proved equivalent); lines 99.5%, branches 99.2%. The proofs for mutants 10 and 29 were not repeated on the respin's RTL, and the latencies for mutant 11
were not measured again. No stimulus outside the specification was tried to show mutant 108 at the pads. The
arrival FIFO path of mutant 110 is left without a test.
