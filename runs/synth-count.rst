Synthesis cell count by FIFO depth
==================================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with the ``func`` constraints at every even
``DESC_FIFO_DEPTH`` from 8 to 16, each depth given as a parameter override of the top (``make synth
DESC_FIFO_DEPTH=N SYNTH_DIR=...``). The RTL is that of commit 0839c42 and the scripts those of f2961c8. Standard cells
include buffers and ties and leave out the 80 pads and 7 SRAM macros. Logic cells also leave out buffers and ties.

=====  ==============  ===========  =========  ===============  ================  ========
Depth  Standard cells  Logic cells  Registers  Cell area (um2)  Worst slack (ns)  TNS (ns)
=====  ==============  ===========  =========  ===============  ================  ========
8      24,030          22,252       4,863      414,117               -1.104           -118.5
10     24,245          22,590       5,139      427,516               -1.090           -127.1
12     24,750          23,043       5,395      442,148               -0.949           -88.2
14     25,336          23,574       5,651      457,173               -1.216           -195.5
16     25,686          23,894       5,907      471,534               -1.208           -79.2
=====  ==============  ===========  =========  ===============  ================  ========

Depth 16, the RTL default, comes nearest the planned 31,000 cells and is still 17% below it. Two more entries cost 256
registers and 200 to 600 cells. The count leaves out the scan flops, clock tree and repair buffers that layout adds,
and it was taken with registers kept by name, which adds a few percent over a free register policy.

Worst paths at 9.43 ns
----------------------

The slacks above come from ideal clocks and wires estimated by fanout, before any repair. Synthesis builds to its own
layout estimate, which calls 9.43 ns met with 0.004 ns to spare at depth 16. To save area it builds the arithmetic below
as ripple chains of about 50 cells, so these are the paths that layout repair will meet first. The log lines of these
runs are kept in ``tools/excerpts/synth-count.log``.

======================================================  ===========  ===============================================
Endpoint (depth 16)                                     Slack (ns)   RTL
======================================================  ===========  ===============================================
``u_core/u_rate/u_divider/remainder[18]``               -1.208       ``qm_divider``: 22-bit restoring subtract, then
                                                                     the select of the new remainder by its sign
``u_core/u_regs/counters[126]``                         -0.872       ``qm_regs``: 32-bit event counter increment
``u_core/u_rate/input_count[59]``                       -0.749       ``qm_rate_unit``: per-port input count taken at
                                                                     the round start, from the engine's cycle count
``u_core/u_rm_rewrite/b_product_high[21]``              -0.735       ``qm_rm_rewrite``: 6 x 16 bit product of the
                                                                     CCR mantissa in one stage
``u_core/u_engine/u_scheduler/credit[0][13]``           +0.004       ``qm_scheduler``: 22-bit credit of the picked
                                                                     port, selected 8:1, added and floored (latest
                                                                     path of the layout estimate)
======================================================  ===========  ===============================================

Other clocks have room. The worst ``arr_clk`` endpoint is a FIFO pointer's reset pin at +1.24 ns, the worst
``spi_sclk`` endpoint +6.49 ns, and the worst SRAM input (``A_WEN`` of the link banks) +2.78 ns.

Two figures look far worse when the netlist is timed as written, without the buffers that layout will add. The core
reset net reaches about 6,000 reset pins from one gate and reads -76 ns. The BIST write data bit fans out to 16 to 64
``A_BIST_DIN`` pins of each macro and reads -1.9 ns. Note also that ``rst_n`` stays timed into every core reset pin in
``func``: the reset synchronizer's test bypass is built with a consensus term so that it cannot glitch, and the case
analysis on ``test_mode`` does not cut that term. The path is held to 9.43 ns by the asynchronous input bound.

Equivalence
-----------

The depth-16 netlist was proved equal to the RTL in about 20 s, with registers matched by function rather than by
name, pads and macros compared at their pins, and glitches on clocks and resets not judged. The reference holds x in
the default arms of parallel selects (SPI request decode, among others), so an x of the RTL is taken as a free choice.
A copy of the netlist with one ``sg13g2_nand2_1`` replaced by ``sg13g2_nor2_1`` (instance ``_20092_``) was found not
equal (exit 1).

Not checked
-----------

- A scan-stitched netlist (equivalence target with ``SCAN=1``) has not been proved, because layout has not written one yet. The
  unstitched floorplan and placed netlists are covered in ``synth-scan-equivalence.rst``.
- The early sign-off run passes its sdc, constrained and exceptions checks in all four modes, on this netlist and on
  the placed DEF, only with a configuration that lists the I/O library for each corner and the port budgets of the
  ports that the locked limits leave out. With the present ``signoff/nelson_qm.toml`` the pads have no Liberty view,
  and the three checks fail.
