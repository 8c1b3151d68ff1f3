Surviving mutants of the sign-off mutant run
============================================

The mutant run of the whole sign-off run (default seed) left five survivors on the frozen RTL. Mutant 16, a
``bist_fail`` that never sets in the conn wrapper, is answered by the BIST fault check and is not repeated here. The
other four were each applied by hand to a copy of the RTL, worked through from the RTL to the pads, and compared
with the interface specification. None of the four changes what a testbench that keeps to the interface
specification can see, so no stimulus or check was added and the bench files are unchanged.

Mutants
-------

======  ==========================================  ======================================================  ============
Number  Change                                      Effect at the pads                                      Verdict
======  ==========================================  ======================================================  ============
10      link3 wrapper reloads its output register   none                                                    equivalent
        in every BIST cycle, not only after a read
11      ``hold_request_arr`` ignores ``accepting``  ``arr_hold`` rises one ``arr_clk`` cycle later at the   latency only
                                                    start of an engine hold or a BIST
32      rate scaling saturates from exponent 34,    none                                                    equivalent
        not 32
97      ``arr_logic_reset`` uses ``arr_flush``      none for a legal pin reset, which only ends one         masked
        where ``!arr_flush`` is written             ``arr_clk`` cycle later inside the chip
======  ==========================================  ======================================================  ============

Mutant 10. The macro's ``A_DOUT`` changes only on a read (or a write-through, which the engine never issues), and
the RTL loads the wrapper's ``dout`` on the edge after every read. Hence ``dout`` equals ``A_DOUT`` in every cycle
except the one right after a read, in which both versions load it. The extra loads of the mutant during
``bist_en`` copy the value that ``dout`` already holds. The only exception is the time from power-up to the first
read, where both values are undefined and nothing reads ``dout``: the BIST compares and the engine use it only after
a read. The sign-off's own proof cuts the macro out and treats ``A_DOUT`` as a free input, which is why it stayed
undecided. A miter of the RTL wrapper against the mutated one, with a macro model whose output takes an arbitrary
value on each read and holds otherwise, passes a bounded proof of 30 cycles from zero. The same miter finds a
difference at once when the wrapper's functional read condition is broken (``men & wen`` for ``men & ren``).

Mutant 32. ``scale(CCR, LR)`` saturates at 2^24 - 1. With the mutant, a product whose leading one lands at exponent
24 or 25 keeps that exponent instead of saturating. ``TR`` is a 24-bit rate, so its code never has an exponent above
23, and ``FS`` is at most ``TR``. In both versions the scaled rate is then at or above ``TR`` and
``min(TR, max(FS, scale))`` gives ``TR``. A miter of the RTL rewrite unit against the mutated one, with every input
free (``FS`` above ``TR`` and back-to-back starts included), passes a bounded proof of six cycles from zero. That
depth covers a whole computation, since the ER of a backward RM cell depends only on the inputs of its own start.
The same miter fails at once with the threshold moved to 31. The built-in Verilog reader of the synthesis tool
misreads this unit's unpacked arrays and gives a false difference, so the proof reads the RTL with the slang front
end, as the sign-off does.

Mutant 11. ``accepting`` falls on the same core edge on which ``flush`` rises, and both cross into the ``arr_clk``
domain through two-flop synchronizers, but ``arr_flush`` has one more register. Without the ``accepting`` term the
hold request therefore starts one ``arr_clk`` cycle later. At every later point ``arr_flush``, or the arrival
receiver's wait for the grant reset, keeps ``arr_hold`` high in both versions, and a grant reset that ends in the one
cycle between them is treated as stale on the next edge because ``hold_request`` takes priority. Arrivals that begin
in that cycle are flushed in both versions. A probe run of the bench measured, from the 48th ``spi_sclk`` edge of the
hold write to the rise of ``arr_hold``:

=========================  ============  ============
Hold                       RTL           Mutant 11
=========================  ============  ============
``CONTROL.engine_hold``    55.0-63.1 ns  65.0-73.1 ns
``BIST_CONTROL.start``     73.1 ns       83.1 ns
=========================  ============  ============

The interface specification gives no latency for this edge ("``arr_hold`` is high ... while the interface or engine
is held"), and the SPI and ``accepting`` synchronizers each move it by a cycle with the clock phases, so the two
ranges overlap. A bound that catches the mutant would be taken from the RTL, not from the specification.

Mutant 97. After a pin reset, ``arr_flush`` is already high when the interface reset synchronizer releases: the
core reset sets ``flush`` asynchronously within two core cycles of ``rst_n`` falling, and it reaches ``arr_flush``
within three ``arr_clk`` cycles, well inside the 32-cycle minimum pulse. The mutant then keeps ``arr_rst_n`` low for
one extra ``arr_clk`` cycle. During that cycle ``arr_hold`` is high, the arrival FIFO's write side and the departure
FIFO's read side are held in reset by ``arr_flush``, and no frame can be on the arrival bus, because the sender stops
within four cycles of ``arr_hold`` and the pulse is at least 32 cycles long. In test mode the synchronizers are
bypassed. Only a pulse shorter than the specification allows, one that the interface side sees before the flush
reaches it, can show the mutant: the departure sender and arrival receiver are then released while the flush is still
on its way. The specification does not define the chip's behaviour for such a pulse. Probe runs with pulses of 4, 15
and 330 ns after traffic gave the same pad activity on the RTL and on the mutant, because the departure FIFO was
empty at the pulse. A pulse during a departure burst was not tried.

Runs
----

The mutants were applied to copies of ``rtl/`` in ``build/checks/mutant_tests``. Proofs ran with the synthesis
tool's SAT solver on the wrapper and rewrite units. The probe runs used a copy of the bench with added display
lines, built with Verilator as the sign-off builds its bench.

The sign-off figures come from ``signoff run signoff/nelson_qm.toml -j 2 --only lock,design,bench,coverage,mutants
--out build/signoff/mutant_tests`` on the unchanged bench. All five checks passed, the mutant check in 988 s. The
survivors are the same five (10, 11, 16, 32 and 97).

=========================  ==========  ==============================================
Figure                     Before      After
=========================  ==========  ==============================================
Mutants caught, all        26 of 30    26 of 30 (2 set aside, 1 proved equivalent)
Mutants caught, control    19 of 20    19 of 20
Line coverage              99.4 %      99.446 % (1078 of 1084)
Branch coverage            99.2 %      99.182 % (485 of 489)
=========================  ==========  ==============================================

Open
----

Mutants 10 and 32 stay survivors because the sign-off's proof does not finish on them. Mutant 11 can only be caught
by a latency bound on ``arr_hold`` at the start of a hold, and mutant 97 only by a pin reset shorter than the
specified minimum. Either test would need a change to the interface specification first.
