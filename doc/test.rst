Nelson-QM test
==============

Nelson-QM is tested through four scan chains and a memory BIST. Every flop of the chip (5,919 in release 1.0 and
5,987 on the die of release 1.5) is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``) on one of the chains, and the seven SRAM macros, which the chains do not
reach, are tested by a March C- that the host starts over SPI. In test mode a single clock, ``core_clk``, drives
every register, and the pin reset reaches every reset net directly.


Test pins
---------

``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` serve only test. ``core_clk`` is the scan clock, and
``rst_n`` and ``spi_cs_n`` must be held as below, because in test mode both clear registers asynchronously.

============= ===== ============================= ============================== ===============================
Pin           Dir   Shift                         Capture                        Operation
============= ===== ============================= ============================== ===============================
test_mode     in    1                             1                              0
scan_en       in    1                             0                              0
scan_in[3:0]  in    chain data                    any                            unused
scan_out[3:0] out   last flop of each chain       last flop of each chain        see below
core_clk      in    scan clock, 25 MHz            capture clock, 25 MHz          core clock, see below
rst_n         in    1                             1                              chip reset
spi_cs_n      in    0                             0                              SPI chip select
============= ===== ============================= ============================== ===============================

In releases 1.0 to 1.4 ``scan_out`` follows the last flop of its chain in operation too, so every chain ends on a
flop that the reset clears, to keep the pins known after a reset. On the die of release 1.5 a gate with ``test_mode``
holds each ``scan_out`` low in operation. The core clock runs at 106 MHz in releases 1.0, 1.1, 1.2 and 1.4, at 120
MHz in release 1.3, and at either on the die of release 1.5. ``arr_clk`` and ``spi_sclk`` are not used in test mode and
should be held low. ``port_ready`` meets synchronizers, which are scan flops like any other.


Test mode and scan enable
-------------------------

``test_mode`` = 1 sets the chip up for test:

- the test clock muxes ``u_core/u_arr_clk_mux`` and ``u_core/u_spi_clk_mux`` hand ``core_clk`` to the ``arr_clk`` and
  ``spi_sclk`` trees, so every register, the SPI output register included, is clocked from the ``core_clk`` pad,
- ``dep_clk`` carries the inverted scan clock, since it is the inverted ``arr_clk`` tree,
- the reset bypass multiplexers pass ``rst_n`` straight to every reset net (see Resets).

``scan_en`` = 1 selects the scan input of every flop and opens every clock gate: the 32 of the descriptor FIFOs in
releases 1.0 to 1.3, 167 in release 1.4 and 168 on the die of release 1.5
(``sg13g2_slgcp_1``, test enable on ``scan_en``), so that a shift clocks every flop. The stitch builds a tree of
``sg13g2_buf_4``, eight loads a buffer at most, over the ``scan_en`` pins. With ``scan_en`` = 0 the flops take their functional
inputs and the clock gates follow their enables.

Sign-off times the chip in four modes, each fixed by case analysis on these two pins:

======== ========= ======== =============================================
Mode     test_mode scan_en  Clocks
======== ========= ======== =============================================
func     0         0        core_clk as in operation, arr_clk 100 MHz, spi_sclk 20 MHz
bist     0         0        as func, with the march on core_clk
shift    1         1        core_clk 25 MHz on every tree
capture  1         0        core_clk 25 MHz on every tree
======== ========= ======== =============================================

A change of ``scan_en`` between shift and capture is timed in neither mode, because each holds it constant.


Scan timing
-----------

In shift and capture ``core_clk`` has a period of 40 ns, with 1.2 ns of setup and 0.05 ns of hold uncertainty and
5% on-chip variation. The tester's budgets at the pins, against the rising edge of ``core_clk``, are below. Inputs
are driven as by a ``sg13g2_buf_4``, and outputs drive the load given.

=============  =================================  ======================================  =======
Group          Pins                               Budget                                  Board
=============  =================================  ======================================  =======
tester inputs  arr_data, arr_frame, spi_cs_n,     change from 5 to 10 ns after the edge   buf_4
               spi_mosi, rst_n, test_mode,
               scan_en, scan_in
departure bus  dep_clk, dep_data, dep_frame       may change from the edge on, strobed    10 pF
                                                  10 ns before the next edge
other outputs  arr_hold, irq, spi_miso, scan_out  as the departure bus                    2 pF
ready inputs   port_ready                         reach the synchronizer within 9.43 ns,  buf_4
                                                  no hold check
=============  =================================  ======================================  =======

In operation ``scan_in`` is bounded like an asynchronous input (9.43 ns to its flop, no hold check), and ``scan_out``
only has to reach its pad within the core cycle, like ``irq``. The whole sign-off run (record First whole sign-off
run) met setup and hold in shift and capture at the slow and fast corners, with the layout of that run.


Resets
------

With ``test_mode`` = 1 each reset bypass, a kit multiplexer in ``u_core/u_reset_ctrl``, selects the ``rst_n`` pin
in place of the reset that the chip makes for itself. ``rst_n`` low then clears every flop with a reset at once, and
``rst_n`` high releases them all, with no synchronizer delay.

=========================== ========================================= =============================================
Bypass                      Reset in operation                        Clears
=========================== ========================================= =============================================
u_core_reset_sync/u_bypass  core reset synchronizer                   engine, scheduler, rate unit, registers, BIST,
                                                                      RM rewrite and the core-side control
u_arr_reset_sync/u_bypass   interface reset synchronizer              interface-side hold and accept synchronizers
u_arr_bypass                interface reset after the FIFO flush      arrival receiver and departure sender
u_arr_fifo_wr_bypass        FIFO flush                                arrival FIFO write side
u_arr_fifo_rd_bypass        core FIFO reset                           arrival FIFO read side
u_dep_fifo_wr_bypass        core FIFO reset                           departure FIFO write side
u_dep_fifo_rd_bypass        FIFO flush                                departure FIFO read side
=========================== ========================================= =============================================

The SPI frame registers are cleared by ``rst_n`` low or ``spi_cs_n`` high and the SPI request registers by ``rst_n``,
both without a bypass. For this reason ``rst_n`` must stay high and ``spi_cs_n`` low through shift and capture.


Scan chains
-----------

Scan flops are swapped in after the floorplan and stitched after global placement. The stitch orders the flops of
each clock tree by location, walking columns of 40 um up and down, takes the trees in the order ``spi_sclk``,
``arr_clk``, ``core_clk`` with falling-edge flops first, and cuts the order into four chains of equal length. It keeps
these rules:

- the chain lengths lie within 5% of each other,
- a falling-edge flop stands only at the head of a chain, because one right behind a rising-edge flop would pass a bit
  through both in one shift cycle,
- where a chain passes from one clock tree to another, a lockup latch (``sg13g2_dllrq_1``, reset tied high, gate on the
  launching flop's clock) holds the bit while that clock is high,
- no chain ends on the first stage of a synchronizer, and every chain ends on a flop whose reset pin is on a net that
  ``rst_n`` reaches. A tail that breaks either rule is replaced by the nearest earlier flop of the same tree and edge
  that keeps both.

A flop that the reset clears can still load unknown data once traffic runs, as the tail of chain 0 did on an
earlier layout, so the four-state reset check of the routed netlist is what shows that ``scan_out`` stays known.

The only falling-edge flop is the ``spi_miso`` output register, at the head of chain 0. It takes ``scan_in[0]`` at the
falling edge in the middle of a cycle, so chain 0 shows each bit one cycle sooner than its length: 1,478 cycles deep
for 1,479 flops.

.. chain tables: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of the layout of commit f370e4e, signed off in runs/signoff-release.rst: 5,919 scan flops, chains of
1,479 to 1,480.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,479  spi_sclk falling (1), spi_sclk (118), arr_clk (1,215), core_clk (145)  2
1      1,480  core_clk (1,480)                                                       0
2      1,480  core_clk (1,480)                                                       0
3      1,480  core_clk (1,480)                                                       0
=====  =====  =====================================================================  ==============

=====  =============================================  =============================================
Chain  Head, next to scan_in                          Tail, driving scan_out
=====  =============================================  =============================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                ``u_core/u_rate/active_work[3][9]$_DFF_PN0_``
1      ``u_core/u_rate/active_work[3][8]$_DFF_PN0_``  ``u_core/u_regs/efci_th[8]$_DFFE_PN1P_``
2      ``u_core/u_regs/efci_th[10]$_DFFE_PN1P_``      ``u_core/u_rate/fair_share[90]$_DFFE_PN0P_``
3      ``u_core/u_rate/fair_share[171]$_DFFE_PN0P_``  ``u_core/u_rm_rewrite/er[3]$_DFFE_PN0P_``
=====  =============================================  =============================================

.. end of chain tables

Release 1.1 adds the 26 watermark registers (interface specification, Watermarks) as scan flops on the ``core_clk``
tree. The ECO stage puts them into the chain link between two ``core_clk`` flops nearest to them, in order of
distance from the first, and writes its own chain order file. Chain 2 grows by 26 flops, and the chains stay within
5% of each other. Every other link is as in release 1.0.

.. chain tables of release 1.1: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of the ECO layout of release 1.1 (commit 55c8d02), signed off in runs/signoff-release-1.1.rst: 5,945
scan flops, chains of 1,479 to 1,506.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,479  spi_sclk falling (1), spi_sclk (118), arr_clk (1,215), core_clk (145)  2
1      1,480  core_clk (1,480)                                                       0
2      1,506  core_clk (1,506)                                                       0
3      1,480  core_clk (1,480)                                                       0
=====  =====  =====================================================================  ==============

=====  =============================================  =============================================
Chain  Head, next to scan_in                          Tail, driving scan_out
=====  =============================================  =============================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                ``u_core/u_rate/active_work[3][9]$_DFF_PN0_``
1      ``u_core/u_rate/active_work[3][8]$_DFF_PN0_``  ``u_core/u_regs/efci_th[8]$_DFFE_PN1P_``
2      ``u_core/u_regs/efci_th[10]$_DFFE_PN1P_``      ``u_core/u_rate/fair_share[90]$_DFFE_PN0P_``
3      ``u_core/u_rate/fair_share[171]$_DFFE_PN0P_``  ``u_core/u_rm_rewrite/er[3]$_DFFE_PN0P_``
=====  =============================================  =============================================

.. end of chain tables of release 1.1

The spare cells that release 1.2 adds for metal changes include 36 scan flops, two in each of the 18 groups (plan,
Spare cells). They are in no scan chain, and the chain order file stays as in release 1.1. Every input of a spare flop
is tied low, so it is held in reset and its output is 0 in shift and capture too. A later metal change that puts a
spare flop to use may join it into a chain by its scan input, scan enable and output, and must then write a new chain
order file and update the tables above.

Release 1.2 puts two spare flops of group ``g08`` to use, as ``IRQ_STATUS.pool_empty`` and ``IRQ_ENABLE.pool_empty``.
The metal change joins each into the ``core_clk`` chain link that passes nearest to it, if that link passes within 100
um: ``spare_g08_dff_0`` between ``u_core/u_bist/cycles[7]`` and ``cycles[6]`` (no longer), and ``spare_g08_dff_1``
between ``u_core/u_regs/mem_wdata1[10]`` and ``link_cells[0]`` (11.5 um longer), both in chain 2. Their scan enable
pins join the nearest scan enable nets with a load to spare. Four spare buffers that the change uses to split
full nets each take over one scan input (``u_spi/header[5]``, ``u_regs/mem_table[2]``, ``u_engine/outstanding[9]``
and ``u_regs/mem_write``), so four links pass through a buffer. The other 34 spare flops stay out of the chains.

.. chain tables of release 1.2: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of the metal change of release 1.2 (commit 75fd98b): 5,947 scan flops, chains of 1,479 to 1,508.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,479  spi_sclk falling (1), spi_sclk (118), arr_clk (1,215), core_clk (145)  2
1      1,480  core_clk (1,480)                                                       0
2      1,508  core_clk (1,508)                                                       0
3      1,480  core_clk (1,480)                                                       0
=====  =====  =====================================================================  ==============

=====  =============================================  =============================================
Chain  Head, next to scan_in                          Tail, driving scan_out
=====  =============================================  =============================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                ``u_core/u_rate/active_work[3][9]$_DFF_PN0_``
1      ``u_core/u_rate/active_work[3][8]$_DFF_PN0_``  ``u_core/u_regs/efci_th[8]$_DFFE_PN1P_``
2      ``u_core/u_regs/efci_th[10]$_DFFE_PN1P_``      ``u_core/u_rate/fair_share[90]$_DFFE_PN0P_``
3      ``u_core/u_rate/fair_share[171]$_DFFE_PN0P_``  ``u_core/u_rm_rewrite/er[3]$_DFFE_PN0P_``
=====  =============================================  =============================================

.. end of chain tables of release 1.2

The 120 MHz grade (release 1.3) is stitched afresh by its own layout, with one more rule for a chain's tail: its input
must come only from flops that the reset clears, ports and constants, so that ``scan_out`` stays known in operation
(plan, 120 MHz grade). Its 570 spare cells, 38 of them scan flops, are in no chain, as in release 1.2's spare base.

.. chain tables of release 1.3: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of layout of the 120 MHz grade (commit b79bc96), signed off in runs/signoff-release-1.3.rst: 5,947
scan flops, chains of 1,486 to 1,487.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,486  spi_sclk falling (1), spi_sclk (118), arr_clk (1,215), core_clk (152)  2
1      1,487  core_clk (1,487)                                                       0
2      1,487  core_clk (1,487)                                                       0
3      1,487  core_clk (1,487)                                                       0
=====  =====  =====================================================================  ==============

=====  =================================================  ======================================================
Chain  Head, next to scan_in                              Tail, driving scan_out
=====  =================================================  ======================================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                    ``u_core/u_engine/u_scheduler/tail[7][7]$_DFFE_PN0P_``
1      ``u_core/u_engine/arrival_rates[10]$_DFFE_PN0P_``  ``u_core/u_regs/spi_rdata[22]$_DFFE_PN0P_``
2      ``u_core/u_rate/load_recip[63]$_DFFE_PN0P_``       ``u_core/u_rate/u_divider/done$_DFF_PN0_``
3      ``u_core/u_rate/round_state[1]$_DFFE_PN0P_``       ``u_core/u_rm_rewrite/valid_b$_DFF_PN0_``
=====  =================================================  ======================================================

.. end of chain tables of release 1.3

The low-power respin (release 1.4) is stitched afresh by its own layout with the same tail rule as the 120 MHz grade.
Its clock gates pass the clock whenever ``scan_en`` is high, so every gated register shifts. Its spare cells are in
no chain.

.. chain tables of release 1.4: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of layout of the low-power respin (commit e8cc0d5), signed off in runs/signoff-release-1.4.rst: 5,947
scan flops, chains of 1,486 to 1,487.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,486  spi_sclk falling (1), spi_sclk (118), arr_clk (1,215), core_clk (152)  2
1      1,487  core_clk (1,487)                                                       0
2      1,487  core_clk (1,487)                                                       0
3      1,487  core_clk (1,487)                                                       0
=====  =====  =====================================================================  ==============

=====  ======================================================  =============================================
Chain  Head, next to scan_in                                   Tail, driving scan_out
=====  ======================================================  =============================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                         ``u_core/u_arr_fifo/rd_addr[3]$_DFFE_PN0P_``
1      ``u_core/u_dep_fifo/g_entry[9].stored[16]$_SDFF_PP0_``  ``u_core/u_regs/counters[133]$_DFF_PN0_``
2      ``u_core/u_regs/counters[130]$_DFF_PN0_``               ``u_core/u_rate/port_depth[84]$_DFF_PN0_``
3      ``u_core/u_port_ready_sync/stage1[5]$_DFF_PN0_``        ``u_core/u_rate/active_work[1][9]$_DFF_PN0_``
=====  ======================================================  =============================================

.. end of chain tables of release 1.4

The die of release 1.5 is stitched afresh by its own layout. A chain's tail must be a flop that the reset clears and
no synchronizer's first stage, but its input may come from flops without a reset, as in release 1.2. It has the clock
gates of release 1.4 and one more, all open while ``scan_en`` is high. After the stitch each ``scan_out`` pad is driven by an AND gate
(``scan_out_gate_0`` to ``_3``) of the chain's tail and ``test_mode``, so the pins are low in operation and follow the
tails in test mode. Its spare cells are in no chain.

.. chain tables of release 1.5: generated by scripts/chain_table.py from the chain order file, not edited by hand

Chain order file of layout of the die (commit d821519), signed off in runs/signoff-release-1.5.rst: 5,987 scan flops,
chains of 1,496 to 1,497.

=====  =====  =====================================================================  ==============
Chain  Flops  Clock trees in shift order (flops)                                     Lockup latches
=====  =====  =====================================================================  ==============
0      1,496  spi_sclk falling (1), spi_sclk (118), arr_clk (1,226), core_clk (151)  2
1      1,497  core_clk (1,497)                                                       0
2      1,497  core_clk (1,497)                                                       0
3      1,497  core_clk (1,497)                                                       0
=====  =====  =====================================================================  ==============

=====  ===============================================  =============================================
Chain  Head, next to scan_in                            Tail, driving scan_out
=====  ===============================================  =============================================
0      ``u_core/u_spi/miso$_DFF_NN0_``                  ``u_core/u_rate/input_work[0][13]$_DFF_PN0_``
1      ``u_core/u_rate/input_count[55]$_DFF_PN0_``      ``u_core/u_regs/link_cells[88]$_DFF_PN0_``
2      ``u_core/u_regs/link_cells[110]$_DFF_PN0_``      ``u_core/u_rate/fair_share[120]$_DFF_PN0_``
3      ``u_core/u_rate/u_divider/quotient[7]$_DFF_P_``  ``u_core/u_rm_rewrite/er[2]$_DFF_PN0_``
=====  ===============================================  =============================================

.. end of chain tables of release 1.5

Chain order file
~~~~~~~~~~~~~~~~

``make place`` writes the chain order file, ``scan_chains.txt`` in the layout's build folder (``SCAN_CHAINS_FILE``),
as the stitch builds the chains. It has one line a flop: chain, position counted from ``scan_in``, instance name as in
the netlist, clock tree and edge::

  0 0 u_core/u_spi/miso$_DFF_NN0_ spi_sclk fall
  0 1 u_core/u_spi/req_addr[5]$_DFFE_PN0P_ spi_sclk rise

The scan shift simulation and the floorplan check read it, and the tables above are generated from it with
``python3 scripts/chain_table.py --chains FILE --run TEXT --update doc/test.rst``. Lockup latches are not listed. One
stands wherever the clock tree changes between two lines.


Shift and capture
-----------------

A pattern is applied as follows, with ``core_clk`` at 40 ns and every input changed 5 to 10 ns after a rising edge.

1. Set ``test_mode`` = 1, ``rst_n`` = 1 and ``spi_cs_n`` = 0, and hold them for the whole test. Hold ``arr_clk`` and
   ``spi_sclk`` low and the other inputs at the levels of the pattern.
2. Set ``scan_en`` = 1 and shift for as many cycles as the longest chain has flops, driving ``scan_in[3:0]`` and
   strobing ``scan_out[3:0]`` 10 ns before each rising edge. The bits of the previous pattern come out while the next goes in.
3. Set ``scan_en`` = 0, apply the pattern's primary inputs and give one rising edge of ``core_clk`` to capture. The
   spi_miso register captures on the falling edge of that cycle.
4. Set ``scan_en`` = 1 and go on with step 2.

The shift takes these counts of cycles, from the chain tables above:

=============================== ============
Release                         Shift cycles
=============================== ============
1.0                             1,480
1.1                             1,506
1.2                             1,508
1.3 (120 MHz grade)             1,487
1.4 (low-power respin)          1,487
1.5 (one die for both clocks)   1,497
=============================== ============

A low pulse on ``rst_n`` in test mode clears every flop with a reset and can start the test from a known state.


Scan shift simulation
---------------------

``make scan-shift`` simulates a stitched netlist with the kit's cell models in four states at ``test_mode`` = 1,
``scan_en`` = 1, ``rst_n`` = 1 and ``spi_cs_n`` = 0, with a 40 ns ``core_clk``. Each ``scan_in`` gets a 16-bit marker of
its own and then 0011 repeated, one chain length and 32 bits in all, and each ``scan_out`` must show them bit for bit
after exactly the chain's depth. Before simulating, the script traces every chain through the netlist, compares it
with the chain order file and checks the lengths. Without SDF the cells have no delay.

``make scan-shift-timed`` writes SDF from the routed database at the slow and fast corners, one corner a session, and
runs the same simulation with the slow corner's late delays and the fast corner's early ones. A timing check
violation of any cell makes its output unknown and fails the run, and so does SDF that does not fit the netlist. The
first 40 ns are left out of the count, because every input of the bench leaves X together with the first clock edge.

==================================== ===================================== =====================================
Netlist                              Simulation                            Record
==================================== ===================================== =====================================
placed and routed, earlier stitch    zero delay, all chains pass           Scan shift and chain checks, first
                                                                           runs
placed and routed, current stitch    zero delay, all chains pass           Scan chain ends after reset
routed, current stitch               SDF, slow and fast, no violation      Scan chain ends after reset
==================================== ===================================== =====================================

The simulation covers the shift path of every chain: the links, the lockup latches, the falling-edge head, the scan
enable and the clock trees in test mode, and with SDF their hold and setup at both corners. It does not cover the
capture cycle, a change of ``scan_en``, the scan outputs' timing against the tester's strobe beyond the cell checks,
or the functional paths that a pattern would test.


Memory BIST
-----------

The BIST runs March C- on all seven macros at once through their BIST ports, one operation a cycle on
``core_clk`` at the mission period. Each word is written and read with solid data (every bit alike):

=========== =============== =======================
Element     Order           Operations a word
=========== =============== =======================
1           up              w0
2           up              r0, w1
3           up              r1, w0
4           down            r0, w1
5           down            r1, w0
6           up              r0
=========== =============== =======================

Each macro's wrapper compares the read data two cycles after each read and keeps a sticky fail flag. While the march
runs the engine is held, memory accesses over SPI are refused and a second start is ignored. The march leaves every
word at zero.

Starting and reading it
~~~~~~~~~~~~~~~~~~~~~~~

The host uses ordinary 48-bit SPI frames (see the Nelson-QM interface, SPI), with ``spi_cs_n`` high for at least
100 ns between frames. Frames are given in hex, most significant bit first, with ``xx`` for the bits that
``spi_miso`` returns.

====  =============================  ==================  ==============================================
Step  Access                         Frame               Expected
====  =============================  ==================  ==============================================
1     write IRQ_ENABLE (0x05) = 1    ``05 00 00000001``  ``irq`` will rise at the end of the march
2     write BIST_CONTROL (0x02) = 1  ``02 00 00000001``  the march starts at the 48th bit
3     wait for ``irq`` high          none                about 97 us at 106 MHz
4     read STATUS (0x03)             ``83 00 xxxxxxxx``  bit 5 (bist_done) set, bit 4 (bist_running)
                                                         clear, bits 14:8 (bist_fail) zero
5     read BIST_CYCLES (0x06)        ``86 00 xxxxxxxx``  10,277
6     write IRQ_STATUS (0x04) = 1    ``04 00 00000001``  bist_done cleared in IRQ_STATUS, ``irq`` falls
====  =============================  ==================  ==============================================

Masked with ``0x00007F30``, STATUS must read ``0x00000020``. The bench read ``0x00000022`` in step 4, bit 1 showing the
sweep that follows the march. Without the interrupt, STATUS can be polled: bits 4 and 3 (held) are set while the march
runs. After a BIST the connection setup and the RM table must be loaded again.

The march takes exactly 10,277 cycles from the start to done, which ``BIST_CYCLES`` counts:

======================================================== =========
Phase                                                    Cycles
======================================================== =========
start, fail flags cleared                                1
lead-in before ``A_BIST_EN`` rises                       32
entry, ``A_BIST_MEN`` low                                1
March C-, 10 operations on each of 1,024 words           10,240
exit, ``A_BIST_EN`` falls with ``A_BIST_MEN`` low        1
drain of the last compare                                2
total                                                    10,277
======================================================== =========

The lead-in is 32 cycles, because a memory access written over SPI just before the start can reach the macros up to
24 cycles later. ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and after each change of ``A_BIST_EN``, as
the macro datasheet requires. The sweep that follows the march takes 128 slots (1,152 cycles).

Fail bits
~~~~~~~~~

======  =====  ========================  ====================================
STATUS  Table  Macro                     Type
======  =====  ========================  ====================================
bit 8   link0  ``u_core/u_link0/u_mem``  ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
bit 9   link1  ``u_core/u_link1/u_mem``  ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
bit 10  link2  ``u_core/u_link2/u_mem``  ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
bit 11  link3  ``u_core/u_link3/u_mem``  ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
bit 12  conn   ``u_core/u_conn/u_mem``   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
bit 13  rm     ``u_core/u_rm/u_mem``     ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
bit 14  act    ``u_core/u_act/u_mem``    ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
======  =====  ========================  ====================================

A failing macro does not stop the march. One wrong bit in any read sets its flag for the rest of the march, and at
done the flags are copied into STATUS. ``irq`` and ``BIST_CYCLES`` are as for a pass, so only bits 14:8 tell. A
failing conn macro, for example, reads ``0x00001020`` under the mask. Several bits can be set at once. The bits are
valid while bist_done is set, stay until the next start or a pin reset, and give no failing address or bit. Nelson-QM
has no memory repair.

The bench's bist run starts the BIST in mid-traffic, checks STATUS during and after the march, the interrupt, the
cycle count and the zeroed tables, and then runs traffic again. It ran on the RTL and, in the gate simulation of the
whole sign-off run, on the synthesized and the final netlists with three random start states and all ones (record
First whole sign-off run). Every run read ``FIGURE bist_cycles 10277`` and STATUS ``0x00000022``, every macro passing.

The fail path is checked on the RTL by ``make bist-fault``, which repeats the bist run once for each macro with one bit
of that macro's ``A_DOUT`` held stuck from the rise of ``A_BIST_EN`` until four cycles after its fall, and once without
a fault. STATUS is taken from the bench's own SPI read after the interrupt. Each faulted run read its own fail bit
alone, with ``BIST_CYCLES`` at 10,277 and the interrupt as for a pass, and the bench then failed on that STATUS read
and on nothing else (record BIST with a failing macro):

======  =======================  ==============  =========
Fault   Pin held                 STATUS          Bits 14:8
======  =======================  ==============  =========
none    none                     ``0x00000022``  0000000
link0   ``A_DOUT[0]`` at 0       ``0x00000122``  0000001
link1   ``A_DOUT[7]`` at 1       ``0x00000222``  0000010
link2   ``A_DOUT[15]`` at 0      ``0x00000422``  0000100
link3   ``A_DOUT[9]`` at 1       ``0x00000822``  0001000
conn    ``A_DOUT[37]`` at 0      ``0x00001022``  0010000
rm      ``A_DOUT[31]`` at 1      ``0x00002022``  0100000
act     ``A_DOUT[4]`` at 0       ``0x00004022``  1000000
======  =======================  ==============  =========


Test work not done
------------------

- No scan patterns were generated, and there is no ATPG set-up (test protocol, chain definition in a tool's format,
  macro models for test).
- No fault coverage is known, for stuck-at or transition faults.
- Capture is at 25 MHz only. There is no at-speed capture, no launch on capture or on shift, and the capture cycle was
  never simulated.
- The macros' functional inputs (address, data, enables) are observed by neither the chains nor the BIST, which drives
  the macros' own BIST ports. Their outputs go to scan flops that a pattern would have to treat as unknown.
- The BIST gives pass or fail per macro. There is no diagnosis, no data background other than solid and no retention
  test.
- The shift was simulated with delays, but the change of ``scan_en`` and the tester's own timing were not.
- There is no boundary scan, no IDDQ test and no test of the pads beyond what the chains reach.
