ECO: pool_empty interrupt and ID version, in metal only (release 1.2)
=====================================================================

Release 1.2 adds ``IRQ_STATUS.pool_empty`` and ``IRQ_ENABLE.pool_empty`` (bit 4
of each) and makes ``ID`` read version 3 (interface specification, Global
registers and ID). The change is made on the routed database of the spare base
(runs/eco-spares.rst) through its spare cells alone, so that only metal and via
layers differ from that base.

The logic of the change
-----------------------

The patched RTL (``eco/pool_empty/pool_empty.patch`` on top of release 1.1's
copy) is synthesized alone as the level's reference netlist. The gates that the
spares implement are not copied from that netlist. They are written in
``flow/eco_pool_empty.tcl`` as a table of roles, each a spare cell's kind and
the nets on its pins, on the released netlist's own signals:

- the pool_empty event, ``FREE_COUNT`` zero while the engine state is RUN (the
  watch runs while ``running`` or ``discarding`` is set, which is the state
  RUN): four NOR3 and a NOR2 on the 13 count bits and the state, two NANDs, and
  an O21AI that also keeps the status bit unless a write of 1 clears it;
- the write strobes of 0x04 and 0x05 from the request toggle, the write flag and
  the address (a NAND2, two NOR3, a NAND3 and a NOR2), the status clear (two
  NAND2) and the enable bit's load (two MUX2);
- ``irq``: the released NAND2 that feeds the ``irq`` register gives way to a
  NAND3 with the NAND2 of the new status and enable bits;
- read data: the decode of reads of 0x00, 0x04 and 0x05 (a NAND2 of the
  release 1.1 read request and address decode, a NOR3, a NOR2 and an AND2), an
  OR2 that sets bit 1 of the next read data for ``ID``, and a MUX2, a NAND3, an
  inverter and a NAND2 that OR the status or enable bit into bit 4 for 0x04 and
  0x05.

- ``irq`` at a pin reset: the bench's new reset test held ``irq`` high into a pin
  reset and found that the pin stays high until the core reset reaches its
  register, two ``core_clk`` edges later, where the specification has it follow
  ``rst_n`` at once (Resets). This has been so since release 1.0, whose bench
  never had ``irq`` high at a pin reset. The patch gates the pin with ``rst_n``,
  and the change puts an AND2 in front of the buffer that drives the ``irq`` pad.

That is 30 gates and 2 flops. Eight nets that the change reads already drive
eight loads. Where a buffered copy has room, the change takes the copy (address
bits 0, 2 to 6, ``free_count[4]``, ``free_count[6]``, ``state[0]``, buffered by
release 1.1). For ``req_addr[1]``, ``free_count[0]``, ``free_count[5]`` and
``free_count[12]`` a spare buffer takes over the scan input that the net
drives, and the new loads beside it.

Before any sign-off run on the level, the patched netlist of a first trial of
the stage, on an early copy of the spare base and without the ``irq`` gate, was
proved equal to the patched RTL of the time (equivalence with scan enable held
at 0, 29 s), and the spare base's netlist was shown not equal to it. With the
gate, the stage's netlist was proved equal to the final patch in the same way.

Estimate before the first sign-off run
--------------------------------------

Sign-off counts a net as rerouted when its wires differ from the start DEF, and
counts no fill cell. The stage's trial on the spare base changed the pins of
100 nets: the 36 new nets of the change (30 gate outputs, 2 register outputs
and 4 buffer outputs), the released nets that gain a load
or lose one (the 13 count bits, state, the request, address and data bits, the
D inputs of ``irq`` and the two read data bits, the scan inputs taken over), the
tie nets that lose spare inputs, and the clock, reset and scan enable nets that
the two flops join. The router may move some wires of neighbouring nets as
well.

================================ ========= ========================================
Figure                           Estimate  Made up of
================================ ========= ========================================
cells added                      0         spare cells only
cells moved                      0         no placement step runs
nets rerouted                    about 113 100 nets with changed pins, about 13 neighbours
================================ ========= ========================================

The goals of ``signoff/nelson_qm_pool_empty.toml`` are no cell added, no cell
moved, and at most 150 nets rerouted, the estimate with about a third in hand
for neighbours that the detailed router moves.

A partial sign-off run of the frozen check and the goals had been made on the
first version of the stage, without the ``irq`` gate, to see that the
configuration reads. It passed, and its figure was not read before the
estimate was written.

The stage
---------

``make ECO=pool_empty final-def`` builds the level under ``build/eco/pool_empty`` from the
spare base's final database. ``flow/eco_pool_empty.tcl``

1. lists the free spares (every input on a tie net, output open) and checks the
   released cells that the change reads for the function it assumes (the read
   request XOR and address NOR4 of release 1.1, the NAND2 in front of ``irq``, the
   buffer in front of the ``irq`` pad);
2. places each role at the mean of the released pins it joins, in a few rounds
   for roles that join only other roles, and takes the nearest free spare of its
   kind, then the two flops beside the roles they feed;
3. moves the spares' pins from their tie nets to the change's nets, with a spare
   buffer wherever a net would pass eight loads, and joins the flops' clock,
   reset and scan enable pins to the nearest net of the interrupt register's
   trees that has a load to spare (clock pins to leaf nets only);
4. joins each flop into the nearest ``core_clk`` chain link within 100 um;
5. destroys the wires of every net that lost a pin, routes globally in
   incremental mode and in detail, and fails if a touched net has no wires, a net
   drives more than eight loads, or any cell was added, removed, moved or resized.

============================= ===================================================
Used spares                   Where
============================= ===================================================
``g08`` (1,186.5, 1,210.5)    both flops, 15 gates of the write, read and status
                              logic, buffer on ``req_addr[1]``
``g03`` (1,186.5, 910.5)      4 gates of the empty detect and the enable load,
                              buffer on ``free_count[0]``
``g07`` (886.5, 1,210.5)      3 gates of the empty detect and the multiplexer of
                              the bit 4 read, buffer on ``free_count[5]``
``g09`` (1,486.5, 1,210.5)    4 gates of the read decode and read data bit 4
``g13`` (1,186.5, 1,510.5)    ``irq`` gates and the ``rst_n`` gate, buffer on
                              ``free_count[12]``
============================= ===================================================

The flops take ``eco_wm_clock_2``, a leaf of release 1.1 (35 and 13 um away),
and reset and scan enable nets within 25 um. The stage takes 13 s on four
threads.

Sign-off of the level
---------------------

``make ECO=pool_empty signoff SIGNOFF_OPTIONS=--record`` on the working tree of
commit 8e2762c (layout of 75fd98b; later stage edits only add report lines, and
the final DEF stayed byte for byte the same) gave SIGNOFF PASS::

    PASS  frozen       5 of 5 items passed, 298 s
    PASS  crossings    14 of 14 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 2402 s
    PASS  drc          3 of 3 items passed, 2599 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nelson_qm_pool_empty: 30 passed; not applicable: rebuilt, levels, faults, record

========================== ========= ========= ==========
Figure                     Estimate  Goal      Measured
========================== ========= ========= ==========
cells added                0         0         0
cells moved                0         0         0
cells removed, resized     0                   0, 0
nets rerouted              about 113 150       109
========================== ========= ========= ==========

Worst slack of each mode and corner, the spare base against release 1.2, in ns:

======= ======= ============ ============ ============ ============
Mode    Corner  Setup spares Setup 1.2    Hold spares  Hold 1.2
======= ======= ============ ============ ============ ============
func    slow    +0.394       +0.128       +0.192       +0.192
func    typical +1.315       +1.315       +0.094       +0.094
func    fast    +1.443       +1.443       +0.043       +0.043
bist    slow    +0.394       +0.128       +0.192       +0.192
bist    typical +1.315       +1.315       +0.094       +0.094
bist    fast    +1.443       +1.443       +0.043       +0.043
shift   slow    +0.984       +0.983       +0.192       +0.192
shift   typical +4.065       +4.065       +0.094       +0.094
shift   fast    +5.643       +5.643       +0.043       +0.043
capture slow    +0.984       +0.983       +0.192       +0.192
capture typical +4.066       +4.065       +0.094       +0.094
capture fast    +5.643       +5.643       +0.043       +0.043
======= ======= ============ ============ ============ ============

The worst setup path is release 1.1's comparator from ``u_engine/free_count[1]``
to ``u_regs/free_low[5]``, not a path of the change. ``free_count[1]`` took a
load of the change, the NOR3 of the empty detect in group ``g03``, and its net
went to eight loads and 97 fF, so the flop's output slews in 0.62 ns and the
path lost 266 ps::

     8   97.2722    0.6180    0.7772    3.0251 ^ u_core/u_engine/free_count[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    ...
                                        0.1283   slack (MET)

The 266 ps is the difference between the worst setup slacks of the spare base
and of release 1.2, which lie on different paths. Timed path by path, the
path from ``free_count[1]`` to ``free_low[5]`` went from +0.494 to +0.128 ns,
a loss of 366 ps, and 29 touched nets lost more than 100 ps on some released
path (runs/eco-slack-check.rst). This is release 1.2's known result of the
slack check that now guards a metal change.

Coverage of the bench on the patched RTL was 99.5% of lines and 99.2% of
branches, and 27 of 30 mutants (19 of 20 in control logic) were caught. The
survivors are 10, 11 and 16 of the draw and 97 of the control draw, the same
mutants of the SRAM wrappers and the reset control that survive release 1.0's
bench (runs/mutant-tests.rst); none lies in the register block. Power on
the workload run is 54.63 mW (spare base 54.67), IR drop 0.18%, DRC and router
violations 0, LVS 23 of 23.

What failed on the way
----------------------

- The bench's new reset test held ``irq`` high into a pin reset and failed:
  ``irq`` stayed high until the core reset reached its register. The patch gained
  the ``rst_n`` gate, and the stage one AND2.
- The first placement of that AND2 drove the ``irq`` pad directly and was taken
  574 um from its anchor, with the pad's wire on an ``and2_1``. It now drives the
  input of the released buffer in front of the pad (69 um from its anchor).
- The level's sign-off did not depend on the patched copy's synthesis, since
  the stage does not read it, so a sign-off could have compared the layout with a
  stale reference. ``signoff-level`` now depends on the synthesized netlist.
- The reset check's start-from-X guard failed on release 1.2, because every
  output now follows ``rst_n`` at once (runs/reset-xcheck.rst).
- The bench's runs take 46 s in all against the 40 s that the design file asks
  for; sign-off notes that gate-level simulation and mutants run slower.

Release run
-----------

The release run of commit 2bb9a02 (runs/signoff-release-1.2.rst) rebuilt the
level from a clean checkout to the same final DEF, byte for byte, and gave
SIGNOFF PASS with ``--release`` (31 checks, frozen, goals and record included)
with the same figures as above, and every own check passed.
