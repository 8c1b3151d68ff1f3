Bounded proofs of two surviving mutants on the die's RTL
========================================================

Run: ``scripts/mutant_proofs.sh build/respin/die/rtl WORK`` on the die's RTL of commit ee5eebb
(``make eco-source RESPIN=die``), with open Yosys (read_slang, miter, clk2fflogic, sat). Each proof builds a
miter of one unit against its mutant copy, with the clock gate and the SRAM macro replaced by the models in
tests/cases (``proof_clock_gate_model.sv``; ``proof_sram_1024x16_model.sv``, whose reads return a free input),
starts every register at zero and asks SAT for an output difference within the bound. A bounded proof from one
start state is not a full proof of equivalence.

The die's sign-off draw numbers them 11 and 31 (release 1.4's draw: 10 and 29); the patches are
``tests/cases/mutant_10.patch`` and ``tests/cases/mutant_29.patch``. Each has a broken twin that changes the same
line so that the outputs differ, to show that the miter finds a difference when there is one.

=====================  ======  ===========================================  ==================
Proof                  Bound   Result                                       Time
=====================  ======  ===========================================  ==================
mutant_10              30      no difference found (SUCCESS)                8 s and 10 s
mutant_10_broken       30      difference found (FAIL), as expected         1 s
mutant_29              6       undecided: stopped by the 3,000 s time-out   3,000 s
mutant_29              3       undecided: stopped by the 1,500 s time-out   1,500 s           
mutant_29_broken       6       difference found (FAIL), as expected         23 s
=====================  ======  ===========================================  ==================

Mutant 10 (die 11): the link3 wrapper's output register loads in every BIST cycle. No output of the wrapper
differs within 30 cycles from reset.

Mutant 29 (die 31): the rate scaling saturates from exponent 34 for the first candidate. The proofs at 6 and at 3
cycles did not finish within their time-outs, so it is not a result: the mutant's equivalence rests on the argument in
runs/lp-mutants.rst alone, and stays a listed weakness.
