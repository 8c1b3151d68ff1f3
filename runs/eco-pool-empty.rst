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
