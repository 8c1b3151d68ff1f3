Nelson-QM plan
==============

Nelson-QM is the queue manager of a two-chip ATM switch core for eight OC-12
ports. The companion cell-memory chip stores the 53-byte cells and sends a
six-word descriptor for every arriving cell. Nelson-QM keeps one linked queue
per connection over 4,096 cell buffers, schedules departures per output port at
the OC-12 cell rate, computes explicit rates for ABR connections and sends a
six-word descriptor for every departing cell. The split between queue manager
and cell memory follows the article "Three-chip set gets to core of ATM
switch".

The chip ``nelson_qm`` is built flat in IHP SG13G2 with seven SRAM macros,
about 31,000 standard cells and 80 pads, and its core runs at 106 MHz. It is
laid out and signed off as one level because its tightest paths, from the pads
to their registers and from the macro outputs to theirs, would otherwise cross
a partition edge. Behaviour at the pins, the SPI port and the registers is
specified in the Nelson-QM interface. Figures are taken at the slow corner
(1.08 V, 125 C) unless another corner is named.


Units
-----

Every unit is one SystemVerilog module in its own file. Macros, clock gates,
clock muxes, the clock inverter and synchronizers are reached only through
their wrappers.

===================================== ============ ===========================================================
Unit (instance)                       Clock        Function
===================================== ============ ===========================================================
``qm_arr_rx`` (u_arr_rx)              arr_clk      captures the arrival bus behind the pads, assembles
                                                   descriptors, drives ``arr_hold``
``qm_desc_fifo`` (u_arr_fifo)         arr_clk,     arrival FIFO, 64 bits a descriptor, storage in the
                                      core_clk     arr_clk domain
``qm_desc_fifo`` (u_dep_fifo)         core_clk,    departure FIFO, 66 bits a descriptor, storage in the
                                      arr_clk      core_clk domain
``qm_dep_tx`` (u_dep_tx)              arr_clk      sends departure descriptors from registers launched on
                                                   rising arr_clk
``qm_queue_engine`` (u_engine)        core_clk     slot sequencer, enqueue, dequeue, drops, free list,
                                                   grants, same-slot bypass, sweep, grant reset
``qm_scheduler`` (u_scheduler)        core_clk     per-port round robin over the active lists, pacing,
                                                   port-ready hold-off
``qm_rate_unit`` (u_rate)             core_clk     depth, arrivals and active count per port, target rate,
                                                   fair share and load factor with ``qm_divider`` (u_divider)
``qm_rm_rewrite`` (u_rm_rewrite)      core_clk     ER, CI and NI of backward RM cells, EFCI marking
``qm_spi_slave`` (u_spi)              spi_sclk     mode 0 shift register and frame decode
``qm_regs`` (u_regs)                  core_clk     register map, memory access requests, interrupt
``qm_bist`` (u_bist)                  core_clk     March C- on all seven macros through their BIST ports
``qm_reset_ctrl``                     all          reset synchronizers, holds, FIFO resets
``qm_sram_1024xW`` (W = 16, 32, 64)   core_clk     macro wrappers with A_DLY tied high, the output register
                                                   at the macro, BIST compare and a sticky fail flag
``qm_sync``                           any          two-flop synchronizer for levels and toggles
``qm_reset_sync``                     any          asynchronous or clocked assertion, clocked release,
                                                   test-mode bypass
``qm_clock_gate``                     any          ``sg13g2_slgcp_1`` with ``scan_en`` as test enable
``qm_clock_mux``                      any          ``sg13g2_mux2_2`` test clock mux
``qm_clock_inv``                      arr_clk      ``sg13g2_inv_4`` that forms ``dep_clk``
``qm_core`` (u_core)                  all          core logic without pads, parameter ``DESC_FIFO_DEPTH``
``nelson_qm``                         all          pad ring and ``u_core``
===================================== ============ ===========================================================

``DESC_FIFO_DEPTH`` sets the depth of both FIFOs in descriptors. It is 16 in
the plan, and any even value from 8 to 16 is allowed. The FIFO pointers count
through the middle 2 x DEPTH codes of the reflected Gray code of
ceil(log2(2 x DEPTH)) bits. Because that code is symmetric, the two ends of
this range differ in the top bit alone, so the wrap changes one bit at every
allowed depth. Each FIFO resets as one unit, and its read side stays empty
until both of its domains are out of reset.


Memories
--------

All seven macros are single-port 1024-word macros with a BIST port and bit
masks. Each sits in a wrapper whose output register is placed at the macro's
pin row and is the only load on ``A_DOUT``. A read issued in cycle k is usable
from that register in cycle k+2.

============================ ================================== ===== ================================================
Instance                     Macro                              Bits  Contents
============================ ================================== ===== ================================================
``u_link0`` .. ``u_link3``   RM_IHPSG13_1P_1024x16_c2_bm_bist   16    next buffer (12 bits) and cell flags (kind,
                                                                      CLP, EFCI) of buffers with buffer[11:10] = bank
``u_conn``                   RM_IHPSG13_1P_1024x64_c2_bm_bist   64    head, tail, depth, port and limit of each
                                                                      connection, paired forward connection and its port
``u_rm``                     RM_IHPSG13_1P_1024x32_c2_bm_bist   32    CCR and MCR of each connection's latest
                                                                      forward RM cell
``u_act``                    RM_IHPSG13_1P_1024x16_c2_bm_bist   16    active lists (next connection of the same
                                                                      port, 10 bits) and the 6-bit interval tag
============================ ================================== ===== ================================================

The free list is threaded through the link table. The bit masks let the next
pointer and the flags of a link entry, the tag and the next pointer of an act
row, and the queue fields and setup fields of a conn row be written
separately. Each link bank registers its output at the bank, and the bank
select follows in the next cycle, so no multiplexer sits between a macro and
its register.


Queue engine and slot
---------------------

The engine works in slots of 9 core cycles, with one arrival and one departure
a slot. The table gives the macro accesses of a slot. The RTL may move an
access within the slot as long as each macro sees at most one access a cycle,
every access of a slot ends inside it and cycle 8 stays free for the host.

===== ============================ ================================ ============================== ==============================
Cycle u_conn                       u_link bank                      u_act                          u_rm
===== ============================ ================================ ============================== ==============================
0     read departing connection    read free head (grant pop)       read next of the picked
                                                                    port's head
1     read arriving connection                                      read tag of the arriving       write CCR and MCR of a forward
                                                                    connection                     RM arrival
2                                  read next of the departing head  tag scrub read                 read CCR of the paired forward
                                                                                                   connection
3                                  write flags of the arriving
                                   buffer
4     write departing connection   write next of the arriving tail  write tag (bit mask)
5     write arriving connection    push the departed buffer         tag scrub write (bit mask)
6                                  push a dropped buffer            append the departing
                                                                    connection again
7                                                                   append a newly active
                                                                    connection
8     host access                  host access                      host access                    host access
===== ============================ ================================ ============================== ==============================

At 106 MHz a slot lasts 84.9 ns, which gives 106 / 9 = 11.78 Mcells/s in each
direction. Eight OC-12 ports at 1.4128 Mcells/s each need 11.30 Mcells/s, so
the slot leaves a margin of 4.2%.

When the arriving and the departing connection are the same, the dequeue is
done first and the enqueue sees its result, including a queue of one cell.
A free list of zero, one or two entries and an active list of one entry are
forwarded between the accesses of a slot in the same way. After every reset or hold the engine sweeps all
tables in 128 slots (1,152 cycles). Each slot writes eight rows of each macro
in cycles 0 to 7, so that 4 banks x 8 rows x 128 slots cover the 4,096 link
entries and 8 x 128 cover the 1,024 rows of the other tables. Cycle 8 remains
open to the host during the sweep.

A backward RM cell reads the CCR of its paired forward connection in cycle 2.
The value is usable in cycle 4, the RM rewrite takes three cycles, and the
departure descriptor is pushed in cycle 7. This meets the limit of 8 core
cycles from the pick.

A departure descriptor takes 6 words of 10 ns, or 60 ns, on the departure
bus. That is 71% of a slot, so the departure FIFO drains faster than the
engine fills it, and a grant-only descriptor in every slot still fits. On the
arrival side the cell-memory chip can send a descriptor every 60 ns while the
engine takes one every 84.9 ns, and ``arr_hold`` closes the gap.


Pacing
------

Each port has a due time that advances by its pacing interval at every
departure. For OC-12 the interval is 106 MHz / 1.4128 Mcells/s = 75.03 core
cycles, held as 19,207 / 256 in ``PACE_INTERVAL``. This gives 1.41282 Mcells/s
a port and 11.3025 Mcells/s for eight ports, 0.02% above the 11.30 Mcells/s
that the paced run must show. One slot of rounding over a window of n
intervals is an error of 9 / (75.03 x n), so the paced run must measure each
port over at least 1,000 departures to resolve that margin.

The due time becomes max(due, now - interval) + interval at each departure.
Round robin serves a due port before any other port is served twice, so a due
port waits for at most seven other ports and the next slot boundary. It is
never more than 8 slots (72 cycles) late, which is less than one interval of
75.03 cycles, so the max() term never discards time while all ports are
ready. After a long hold-off it limits the catch-up of a port to one extra
cell. In any window of n intervals after ``port_ready`` rises, a port sends at
most n + 1 cells.

A cell that was picked before the synchronized ``port_ready`` fell still
departs. The pick follows the pin by at most two synchronizer cycles and one
slot, the push follows within 8 cycles, the FIFO crossing takes about two
``arr_clk`` cycles, and at most one descriptor is ahead of it on the bus,
which adds up to about 260 ns. A departure of the port that starts on the bus
more than 300 ns after ``port_ready`` falls at the pin is therefore an error.


Rate unit
---------

Per port, the rate unit counts the arrivals in the averaging interval, the
active connections and the live depth. At the end of each interval it runs
one round of 16 divisions, the fair share (24 bits over 11) and the
reciprocal load factor (28 bits over 20) for each of the eight ports, on one
divider that produces a quotient bit a cycle. At about 30 cycles a division
the round takes under 500 cycles, against the 1,000 cycles that the
specification allows and the shortest interval of 1,024 slots (9,216 cycles).

The active count uses the 6-bit interval tag in ``u_act``. Interval numbers
run from 1 to 63, and 0 marks a connection without a recent arrival. The scrub
visits one connection a slot in the free ``u_act`` cycles and clears a tag that
differs from the current number, so every stale tag is cleared within 1,024
slots, which is at most one interval. A stale tag therefore never survives the
63 intervals it would need to match the current number again.


Timing budgets
--------------

Core clock and SRAM reads
~~~~~~~~~~~~~~~~~~~~~~~~~

The core period is 9.43 ns with a setup uncertainty of 3% (0.283 ns) and 5%
on-chip variation on cells and nets. The kit's slow Liberty gives a clock to
output delay of 7.17, 7.31 and 7.33 ns for the 1024x16, 1024x32 and 1024x64
macros, at a clock slew of 0.11 ns and a load of 5 fF. The table gives the
read budget of the widest macro.

======================================== ==========
Item                                     ns
======================================== ==========
period                                   9.43
clock to output, 7.33 x 1.05             -7.70
setup uncertainty                        -0.28
setup of a scan flop (sg13g2_sdfrbpq_1)  -0.34
left for wire, clock skew and derate     1.11
======================================== ==========

About 1.1 ns cannot carry logic, so every macro output goes straight into a
register placed at the macro's pin row, and the bank select of the link table
follows in the next cycle. The macro inputs have setup times under 0.9 ns and
more than 5 ns of margin, but hold times of up to 1.05 ns on data and mask. The SRAM clock pins may therefore be tapped a few hundred picoseconds
ahead of the surrounding registers, which adds to the read budget and to the
hold margin of the inputs at the same time.

Arrival bus
~~~~~~~~~~~

Arrival data is valid from 3.0 ns before to 1.5 ns after the rising edge of
``arr_clk`` at the pads. With a 10 ns period the input delay is 10.0 - 3.0 =
7.0 ns at most and 1.5 ns at least, against the clock at its pin. The input pad
passes a rising edge in 0.16 ns and a falling edge in 0.75 ns. With L the
insertion delay from the ``arr_clk`` pad cell to the capture registers, the
setup slack is about 1.7 + 0.95 L ns and the hold slack about 1.6 - 1.05 L ns
(hold time -0.2 ns, uncertainty 50 ps). The capture registers stand directly
behind the west pads on a short branch, and L must stay below about 1.4 ns.

Departure bus
~~~~~~~~~~~~~

Departure data is launched on the rising edge of ``arr_clk``, and ``dep_clk``
is ``arr_clk`` inverted by ``u_dep_clk_inv``, so the forwarded rising edge
lies in the middle of each word. The receiver needs data 3.0 ns before and
1.5 ns after that edge at the pads, which gives output delays of 3.0 ns and
-1.5 ns against ``dep_clk`` at its pin, with a 10 pF board load on every
departure pad. The table lists the pad and cell delays used.

=================================================== ==========
Delay (slow corner)                                 ns
=================================================== ==========
``sg13g2_IOPadIn``, rising (0.24 ns slew, 48 fF)    0.16
``sg13g2_IOPadIn``, falling                         0.75
``sg13g2_IOPadOut30mA`` into 10 pF, rising          4.11
``sg13g2_IOPadOut30mA`` into 10 pF, falling         3.91
launching register, clock to output                 0.45
clock inverter                                      0.10
=================================================== ==========

The clock path from the pad to the east branch is common to data and clock,
but the forwarded edge is a falling edge at the input pad and arrives 0.6 ns
later than the rising edge that launches the data. That difference is a
credit for setup and a cost for hold.

The setup slack is 5.0 + 0.75 + 0.95 x (0.10 + 4.11) - 0.3 - 3.0 -
(0.16 + 1.05 x (0.45 + 4.11)) = 1.5 ns, and the hold slack is 10.0 + 0.16 +
0.95 x (0.45 + 3.91) - (5.0 + 0.75 + 1.05 x (0.10 + 4.11)) - 1.5 - 0.05 =
2.6 ns.

The 10 pF load is above the output pad's own capacitance limit, which is
2.63 pF in the slow Liberty. The tables reach 30 pF, so the pad pins are
listed as board loads in the sign-off configuration and held to the tables.

Arrival hold
~~~~~~~~~~~~

``arr_hold`` is asserted while three or fewer arrival FIFO entries are free,
and the sender may begin two more descriptors after it sees ``arr_hold`` at a
rising edge. Take the descriptor whose sixth word, sampled at edge e, leaves
three entries free. The next descriptor may already be on the bus, and the one
after it begins after edge e + 6. If the sender sees ``arr_hold`` by that
edge, the descriptor in flight and two more fill the three free entries.
``arr_hold`` must therefore be launched no later than edge e + 4, which keeps
one cycle for the pad, the board and the sender's sampling.

When ``arr_hold`` falls, DEPTH - 4 descriptors remain queued, or one fewer
as seen through the pointer synchronizer. That is at least 250 ns of work at
depth 8. The next descriptor needs about 120 ns to
arrive (pad, the sender's synchronizer, six words and the FIFO's pointer
synchronizer), so a depth of 8 does not lower the throughput.

SPI
~~~

The SPI clock runs at 20 MHz at most (50 ns). ``spi_mosi`` is sampled on the
rising edge and is valid from 10 ns before to 10 ns after it at the pins.
``spi_cs_n`` changes only while ``spi_sclk`` is low, no later than 15 ns after
a falling edge or 10 ns before the first rising edge of a frame, so it is
timed from the falling edge. ``spi_miso`` is launched from a falling-edge register and reaches
its pad about 5.4 ns after the falling edge (input pad 0.75 ns, tree about
0.5 ns, register 0.45 ns and ``sg13g2_IOPadOut16mA`` into 5 pF 3.4 ns, plus
5%). That leaves about 19.6 ns of the half period for the board and the
master's setup.

A read request reaches the core when the address is complete, and the read
data is loaded for bit 31 after eight turnaround bits, 400 ns later. The
core needs about five cycles (47 ns) to synchronize the request and load its
read register.


Clocks
------

===================== ============== =========== ==================================================
Clock                 Source         Period      Loads
===================== ============== =========== ==================================================
``core_clk``          north pad      9.43 ns     engine, scheduler, rate unit, registers, BIST, FIFO
                                     (40 ns in   core sides, every SRAM clock pin (A_CLK and
                                     test)       A_BIST_CLK)
``arr_clk``           west pad       10 ns       west branch for the arrival side, trunk to an east
                                                 branch for the departure side and ``dep_clk``
``dep_clk``           east pad,      10 ns       generated clock on the output port, ``arr_clk``
                      output                     inverted
``spi_sclk``          south pad      50 ns       SPI shift logic
===================== ============== =========== ==================================================

``core_clk``, ``arr_clk`` and ``spi_sclk`` are asynchronous to each other. Every
crossing goes through a FIFO, a two-flop synchronizer or a held register
qualified by a synchronized toggle. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

======== ============= ============ =====================================================
Mode     ``test_mode`` ``scan_en``  Clocks
======== ============= ============ =====================================================
func     0             0            all four at their own periods
bist     0             0            as func, with the BIST driving the macros' BIST ports
shift    1             1            ``core_clk`` at 40 ns on every register
capture  1             0            ``core_clk`` at 40 ns on every register
======== ============= ============ =====================================================

The test clock muxes ``u_arr_clk_mux`` and ``u_spi_clk_mux`` sit at the roots
of ``arr_clk`` and ``spi_sclk`` and select the ``core_clk`` pad while
``test_mode`` is high. ``u_dep_clk_inv`` is fed from the muxed ``arr_clk`` at
the east branch. Clock gates (``sg13g2_slgcp_1`` in ``qm_clock_gate``) cover
the FIFO entries and wide register groups, and take ``scan_en`` as their test
enable so that every gated register shifts.

The ``core_clk`` tree covers the central band and reaches the pin rows of all
seven macros. The ``arr_clk`` west branch is kept short for the arrival
budget, and its east branch clocks the departure FIFO read side, ``qm_dep_tx``
and the clock inverter. ``spi_sclk`` has a small tree near the south pads.


Resets
------

========================= ================================ ================================== ======================
Domain                    Asserted                         Released                           In test mode
========================= ================================ ================================== ======================
core_clk domain           on a ``core_clk`` edge after     on a ``core_clk`` edge              ``rst_n`` directly
                          ``rst_n`` falls
arr_clk domain            at once by ``rst_n``, on an      on an ``arr_clk`` edge              ``rst_n`` directly
                          edge by the interface hold
SPI frame logic           at once while ``rst_n`` is low   when ``spi_cs_n`` falls             unchanged
                          or ``spi_cs_n`` is high
FIFOs                     when either side resets or a     when both sides are released        ``rst_n`` directly
                          hold is set
========================= ================================ ================================== ======================

The core domain reset is asserted on a clock edge so that no SRAM input
changes between edges. An asynchronous assertion could drop ``A_MEN`` or change
an address in the middle of a write and corrupt the row. The outputs that must
follow ``rst_n`` at once (``arr_hold``, ``irq`` and the departure bus) are
forced by the pin directly. The SPI request to the core is held in a register
that ``spi_cs_n`` does not clear, so a frame that starts right after
``rst_n`` rises is served. A read request is passed on at the eighth rising
edge of ``spi_sclk``, 400 ns after the frame starts at 20 MHz, long after the
core leaves reset.

The engine hold, the interface hold and the BIST reach the engine as levels
through synchronizers, and every one of them flushes both FIFOs, sweeps the
tables and sends a grant reset. The behaviour that results is specified in
Nelson-QM interface, Resets.


Pads
----

The 80 pads are 62 signal and 18 supply pads, 20 a side. Inputs use
``sg13g2_IOPadIn``, the departure bus and ``dep_clk`` use
``sg13g2_IOPadOut30mA``, and the other outputs use ``sg13g2_IOPadOut16mA``.
Each bus clock sits in the middle of its bus. West and east sides are listed
from bottom to top, north and south sides from west to east.

====== ================================================================================================
Side   Pads
====== ================================================================================================
west   VSS, arr_data[0..7], arr_clk, arr_frame, arr_data[8..15], VDD
east   dep_data[0..7], dep_frame, dep_clk, dep_data[8..15], IOVSS, IOVDD
north  IOVSS, port_ready[0..3], VDD, VSS, arr_hold, core_clk, rst_n, irq, VDD, VSS, port_ready[4..7],
       IOVDD, IOVSS, IOVDD
south  VDD, VSS, scan_in[0..3], test_mode, scan_en, IOVDD, spi_sclk, spi_cs_n, spi_mosi, spi_miso,
       IOVSS, scan_out[0..3], VDD, VSS
====== ================================================================================================

Core VDD has five pads (one west, two north, two south), and core VSS the
same. IOVDD and IOVSS have four each (one east, two north, one south). The
pads nearest the northeast corner are supply pads where the count allows,
because no signal can enter the core through the keep-out.


Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square and pad-limited. Twenty 80 um pads and two 180 um corner
cells make a side of 1,960 um, and the 70 um bond pads and the 70 um seal ring
offset on both ends bring it to 2,240 um. Inside the pad cells 1,600 um
remain for the power ring channel and the core. A gap between neighbouring
pads for I/O fillers enlarges the die slightly, and the layout scripts set the
final figure.

The macro sizes come from the kit's LEF views. Every signal pin of these
macros lies on Metal2 on the bottom edge (y = 0 in R0), and the macros block
Metal1 to Metal4.

==================== ======================== =========== ========================
Macro                Width x height (um)      Count       Area (mm2)
==================== ======================== =========== ========================
1024x16              236.80 x 336.46          5           0.398
1024x32              416.64 x 336.46          1           0.140
1024x64              784.48 x 336.46          1           0.264
==================== ======================== =========== ========================

The south row sets the smallest core. Four link banks and the turned ``u_rm``
are 4 x 236.80 + 336.46 = 1,283.7 um wide, and one 10 um halo at each core
edge and between neighbours adds 60 um, so the core side must be at least
1.35 mm. The north row needs 236.80 + 784.48 + 250 + 30 = 1,301.3 um, and the
east edge 416.64 + 250 + 30 = 696.6 um.

Utilization
~~~~~~~~~~~

The standard-cell area must be 53% of the core area left by the macros, their
halos and the keep-out, within 1.5 points on the routed chip. With core side
S, cell area C and blocked area B,

   S = sqrt(B + C / 0.53)

The macros cover 0.8025 mm2, the 10 um halo rings 0.0976 mm2 (counted in full)
and the keep-out 0.0625 mm2, so B = 0.963 mm2. The cell area below is an
estimate that assumes an average of 19.5 um2 a cell (one cell in five a scan
flop of about 60 um2, the rest about 9.5 um2). Depth 8 removes 8 x (64 + 66)
= 1,040 storage flops with their read multiplexers, about 0.08 mm2. The
synthesized cell area replaces these figures at RTL freeze, when the outline
is fixed.

=================== ================ ================ ============
``DESC_FIFO_DEPTH`` Cells (estimate) C (mm2)          S (mm)
=================== ================ ================ ============
16                  31,000           0.60             1.45
8                   about 29,000     0.52             1.40
=================== ================ ================ ============

Both are above the 1.35 mm that the macros need. A core of 1.45 mm leaves a
channel of 75 um on each side for the core ring inside the 1,600 um.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 1d24ce2. From then on an RTL change needs a reason
from a report, a review or a failing test, and the outline below is fixed.

The routed layout of that RTL (run record ``runs/route-first.rst``, flow of
commit eba5ab8) holds 32,899 standard cells without fill, with 613,336 um2 of
cell area. Its core of 1,450.08 x 1,451.52 um (2,104,840 um2) leaves
1,177,453 um2 beside the macros (802,498 um2), their halos (62,389 um2 as
the placement counts them at the core edges) and the keep-out (62,500 um2),
so B = 927,387 um2 and the utilization is 52.1%, inside the 1.5-point window.

For exactly 53%, S = sqrt(927,387 + 613,336 / 0.53) = sqrt(2,084,625) =
1,443.8 um. The die stays pad-limited: 20 pads of 80 um with 2 um gaps, two
180 um corners, 70 um bond pads and the 70 um seal ring offset on each side
give 20 x 82 + 2 x 180 + 4 x 70 = 2,280 um.

=============================== ==================== ====================
Figure                          Layout at freeze     Outline for 53%
=============================== ==================== ====================
core side (um)                  1,450.08 x 1,451.52  1,443.8 x 1,443.8
core area (um2)                 2,104,840            2,084,625
free area (um2)                 1,177,453            1,157,238
utilization                     52.1%                53.0%
die side (um)                   2,280                2,280
die area (um2)                  5,198,400            5,198,400
=============================== ==================== ====================

The die area of 5,198,400 um2 (2.28 x 2.28 mm) is the figure for the
``die_area_um2`` goal.

Regions
~~~~~~~

The macros sit along the core edges with their pin rows facing a central
logic band.

============================= ============================ ================================================
Region                        Orientation                  Contents
============================= ============================ ================================================
north row                     R0, pins down                ``u_act`` at the west edge, ``u_conn`` east of it
northeast corner              none                         250 x 250 um keep-out, a placement blockage
                                                           and a routing blockage on Metal1 to Metal5
south row                     MX, pins up                  ``u_link0`` to ``u_link3`` from the west edge
southeast corner              R270, pins west              ``u_rm``
central band, west            none                         ``qm_arr_rx`` and the arrival FIFO beside the
                                                           west pads
central band, middle          none                         engine, scheduler and rate unit
central band, east            none                         RM rewrite beside ``u_rm``, departure FIFO and
                                                           ``qm_dep_tx`` between the keep-out and ``u_rm``
central band, south           none                         SPI, registers and BIST near the south pads
============================= ============================ ================================================

The requirement for ``u_rm`` is that its pins face west toward the logic. DEF
R90 turns a cell counterclockwise, which moves the bottom-edge pin row to the
east side, so the orientation that faces the pins west is R270. ``u_rm`` is
416.64 um tall once turned and reaches 80 um above the south row. Together
with the keep-out above it, it pushes the departure logic toward the middle of
the east edge.

Signals of the north and south pads reach the band through the channels
between macros and over the macros on Metal5. The departure pads beside
``u_rm`` and the pads that face the keep-out are reached along the channel
between core and pads. Every macro and pad is placed by scripts that find it
by query.

Spare cells
~~~~~~~~~~~

Release 1.2 is made in metal only, so its gates must already stand on the
chip. ``flow/eco_spares.tcl`` adds 18 groups of spare cells to the routed
database of release 1.1, with their inputs tied and their outputs open, and
moves no released cell.

The groups lie on a grid of 300 um laid over the core from the centre of the
register block, the mean of the ``u_core/u_regs`` cells at (1,186.5, 1,210.5)
um, which gives 5 x 5 points. The standard-cell area is taken from the rows,
which stop at each macro's 10 um halo and at the keep-out. A point off the
rows moves to the nearest row if that lies within half a pitch (150 um) and no
group stands within half a pitch of where it would go. Otherwise it is
dropped.

=========== ================ ============== ============== ================= ==============
y (um)      x = 586.5        886.5          1,186.5        1,486.5           1,786.5
=========== ================ ============== ============== ================= ==============
1,810.5     moved to x =     dropped        dropped        moved to x =      dropped
            662.4, between   (``u_conn``)   (``u_conn``)   1,536.0, between  (keep-out)
            ``u_act`` and                                  ``u_conn`` and
            ``u_conn``                                     the keep-out
1,510.5     group            group          group          group             group
1,210.5     group            group          group          group             group
910.5       group            group          group          group             group
610.5       dropped          dropped        dropped        group, between    dropped
            (``u_link0``)    (``u_link1``)  (``u_link3``)  ``u_link3`` and   (``u_rm``)
                                                           ``u_rm``
=========== ================ ============== ============== ================= ==============

The south row's points lie 153 um below the central band and are dropped.
The band (758 um tall) thus has three rows of five groups, and no point of it
is more than 230 um from a group's point. A pitch of 280 um would give 21
groups and 2.0% of the chip's cells. Five groups lie within 100 um of
register block cells. The one at the centre (``g08``) lies within 90 um of
every interrupt register, where the first change of release 1.2 is made, and
62 to 218 um from the bits of the read data register.

A register fix is mostly two-level logic around a few flops. A status bit
that is set by an event and cleared by a write needs a flop and an AND-OR of
the event, the write strobe and the written bit (``a21oi`` or ``o21ai`` with an
inverter). An enable bit is a flop loaded through a ``mux2``, the interrupt
output a NAND or NOR of the enabled bits, and a read data change an ``a22oi``
or ``mux2`` a bit behind a decode of two or three address bits (``nand3``,
``nor3``). The watermark patch of release 1.1 is one measure of such a change.
Of its 227 logic cells, 26 were flops and most of the others inverters,
``a22oi`` and two-input NAND and NOR gates. A group holds 22 logic cells with
two flops, so the two groups next to the register block cover the first
change of release 1.2 (about 26 gates and 2 flops).

=============== ==================== ========= ======= ===========
Name            Cell                 Per group Total   Inputs tied
=============== ==================== ========= ======= ===========
``dff``         ``sg13g2_sdfrbpq_1`` 2         36      low
``clkbuf``      ``sg13g2_buf_4``     1         18      low
``inv``         ``sg13g2_inv_1``     2         36      low
``nand2``       ``sg13g2_nand2_1``   3         54      high
``nand3``       ``sg13g2_nand3_1``   2         36      high
``and2``        ``sg13g2_and2_1``    1         18      high
``nor2``        ``sg13g2_nor2_1``    3         54      low
``nor3``        ``sg13g2_nor3_1``    2         36      low
``or2``         ``sg13g2_or2_1``     1         18      low
``a21oi``       ``sg13g2_a21oi_1``   1         18      low
``o21ai``       ``sg13g2_o21ai_1``   1         18      low
``a22oi``       ``sg13g2_a22oi_1``   1         18      low
``xor2``        ``sg13g2_xor2_1``    1         18      low
``mux2``        ``sg13g2_mux2_1``    1         18      low
``tielo``       ``sg13g2_tielo``     6         108
``tiehi``       ``sg13g2_tiehi``     2         36
all                                  30        540
=============== ==================== ========= ======= ===========

The flops are the design's own scan flop with reset. The clock buffer is the
cell that drives most leaf nets of the clock trees (477 of the 958 leaf nets
driven by a buffer, against 396 by ``sg13g2_buf_8``), and the stage picks it
by that count.

The 540 cells are 1.7% of the 31,244 cells of release 1.1 as sign-off counts
them (fill cells not counted), and the 396 logic cells 1.3%. They take
6,662 um2, 370 um2 a group. The routed floorplan check gives:

================ ============= =============
Figure           Release 1.1   With spares
================ ============= =============
cells            31,234        31,774
cell area (um2)  611,493       618,155
utilization      51.9%         52.5%
================ ============= =============

Every input of a spare is tied through a tie cell of its own group, and a tie
cell drives at most eight loads, the library's fanout limit. The loads are
shared evenly, 42 on six ``tielo`` and 14 on two ``tiehi`` a group. Inputs of
NAND and AND gates are tied high and all other inputs low, so that a NAND,
AND, NOR or OR gate used with fewer inputs keeps its unused inputs at the
value that passes the others.

Every input of a spare flop is tied low, the clock included. The flop is then
held in reset and its output is a known 0 in simulation. Its clock pin is not
joined to the tree, so that the clock power and the loads of the released
leaf nets stay as they are (many leaves already drive eight loads). A later
metal change joins a used flop's clock pin to the nearest leaf net with a
load to spare, or to a leaf that the group's spare buffer splits off.

Spares are legalized with every released cell locked and four free sites
beside each spare, which leave room for the wires of a later change. A
group's cells lie within 27 to 50 um of its point, and within 82 um at the
register block's centre, where free sites are fewest.

A later change finds the spares by name. Groups are numbered from the south
row of points to the north and from west to east in each row.

======================= ==================================== ========================
Object                  Name                                 Example
======================= ==================================== ========================
group                   ``g`` and two digits                 ``g08``
spare cell              ``spare_<group>_<name>_<n>``         ``spare_g08_nand2_1``
tie cell                ``spare_<group>_tielo_<n>``,         ``spare_g08_tiehi_0``
                        ``spare_<group>_tiehi_<n>``
tie net                 ``spare_<group>_low_<n>``,           ``spare_g08_low_3``
                        ``spare_<group>_high_<n>``
======================= ==================================== ========================

``<name>`` is taken from the table of cells above, and ``<n>`` counts from 0
within the group.


Power
-----

The core ring is on TopMetal1 and TopMetal2 and is fed from the ten core
supply pads. Its bands are 10 um wide, VSS inside and VDD outside, 20 um from
the core. The TopMetal1 bands (east and west) are 4 um apart; the TopMetal2
bands (north and south) are 5 um apart, since the kit's rule TM2.bR wants 5 um
of space beside a TopMetal2 line wider than 5 um over a run of more than
50 um. The rows have Metal1 rails, and the core has Metal5 straps and
TopMetal1 and TopMetal2 straps. Each macro has Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) that run across the macro from its pin edge.
``VDDARRAY!`` starts 45.5 um from the pin edge, so a strap must cross the
array part to reach all three. Metal5 is horizontal, and Metal5 straps cross
the vertical pins of the R0 and MX macros. Turned to R270, the pins of
``u_rm`` run east to west, parallel to Metal5, so its grid is joined by
vertical TopMetal1 straps with stacked vias down to Metal4. Signals route on
Metal1 to Metal5 only, and the Metal5 strap pitch must leave tracks for the
signals that cross the macros.

In the rows, the rails alternate between VDD and VSS every 3.78 um, and each
TopMetal1 stripe reaches the rails of its net through via stacks that pass
Metal5. A Metal5 strap laid across the rows would cut the stacks of every rail
of the other net beneath it, so the core's Metal5 straps lie along the rails
instead, each over a rail of its own net, where it merges with that rail's
stacks and needs no via of its own. They take the macro grid's width and pitch:
2.2 um wide, one VDD and one VSS strap every eight rows (30.24 um), three rows
apart. They cover 2 x 2.2 / 30.24 = 14.6% of Metal5 in the rows, which is more
than half of the 25% that the kit's density rule asks of every 800 um window,
and a strap with its spacing takes about 6 of the 72 horizontal Metal5 tracks
of a pitch, so 17% of them.

The static IR drop must stay within 3% on each of VDD and VSS, which is
36 mV at the 1.2 V typical supply. The chip is signed off flat, so the whole
3% belongs to this level.


Test
----

Scan
~~~~

Four chains run from ``scan_in[3:0]`` to ``scan_out[3:0]`` with lengths
within 5% of each other. Scan flops are swapped in after the floorplan and
stitched by location after global placement, by the project's own scripts.
In shift every register is clocked from the ``core_clk`` pad through the test
clock muxes, so a lockup latch joins two clock trees where a chain passes
from one to the other. The falling-edge register of ``spi_miso`` stands at the
head of a chain, because a falling-edge flop right behind a rising-edge flop
would pass a bit through both in one shift cycle. No chain ends on the first stage of a synchronizer.
Every chain ends on a flop that the reset clears, because ``scan_out`` follows
that flop in operation too and must not be unknown after reset.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all seven macros at once through their BIST ports,
one operation a cycle. March C- has ten operations a word (w0, then r0 w1,
r1 w0, r0 w1 and r1 w0, then r0), so 1,024 words take 10,240 cycles. The
engine holds when the BIST starts and stops its accesses within 2 cycles.
``A_BIST_EN`` rises 32 cycles after the start, because a host memory access
sent just before the start can still reach a macro up to 24 cycles later, and
``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and after each change
of ``A_BIST_EN``, as the macro datasheet requires. With these guard cycles and
the 2-cycle read latency of the last compare, the BIST takes 10,277 cycles in
the bench's bist run, and about 11,400 with the sweep that follows. Both are well under the
limit of 40,000 cycles. The march leaves every word at zero, so connection
setup and the RM table must be loaded again after a BIST.


Verification
------------

The self-checking testbench drives the chip's pads only. It acts as the
cell-memory chip and an SPI master, checks every departure against a
reference model written from the specification, and runs in the simulator
of the sign-off flow within 40 s for all runs together.

============== ======================================================= ==========================================
Run            Stimulus                                                Must show
============== ======================================================= ==========================================
workload       all eight ports loaded and ready, pacing off            ``FIGURE mcells_per_s`` of at least 11.7,
                                                                       the lower of accepted arrivals and
                                                                       departures in the steady state
paced          all eight ports at ``PACE_INTERVAL`` 19,207             at least 11.30 Mcells/s of departures,
                                                                       over at least 1,000 departures a port
bist           BIST started in mid-traffic, setup reloaded,            ``FIGURE bist_cycles`` below 40,000, every
               traffic again                                           macro passing, model-checked traffic
reset_pin      ``rst_n`` pulse in mid-traffic                          SPI access served in the first frame,
                                                                       ``arr_hold`` high in the first arr_clk
                                                                       cycle, no buffer held twice
reset_soft     engine hold, interface hold and ``spi_cs_n`` each       an access in the first cycle after each,
               alone in mid-traffic                                    no buffer held twice
startup        reset with no traffic                                   grant-only descriptors up to
                                                                       ``POOL_SIZE`` outstanding
drops          small limits, one port offered twice its rate           drops counted as the model counts them,
                                                                       traffic still flowing after many drops
same_slot      enqueue and dequeue of one connection in one slot       order and contents at depths 1 and 2
               at depth 1 and 2
rm_rewrite     known rates and CCRs, a port without arrivals,          FS, LR, A, I and ER, CI, NI, EFCI exact,
               more than 64 intervals of 1,024 slots                   ER bounded by TR, no stale tag counted
holdoff        one port's ``port_ready`` low for many cell times       no departure of that port starting more
                                                                       than 300 ns after the pin falls, at most
                                                                       n + 1 cells in n intervals after it rises
fifo_full      all ports held off, arrivals flooded                    ``arr_hold`` with room for two more, no
                                                                       loss, then overflow on a third
regmap         every register and all seven tables                     reset values, masks, W1C, clear on
                                                                       write, refusals, the conn write mask
============== ======================================================= ==========================================

The tag wrap in rm_rewrite needs 64 intervals of the shortest length, about
590,000 core cycles, so that a tag stored 63 intervals earlier would match
again without the scrub.

The project's own checks cover the targets that sign-off does not measure.

============================ ===================================================================
Check                        Holds the design to
============================ ===================================================================
``scripts/check_floorplan``  utilization within 1.5 points of 53%, an empty keep-out, pads on
                             their sides in order, macro rows and orientations, signal layers
                             Metal1 to Metal5, four chains within 5%
scan shift simulation        a pattern shifted through every chain and out unchanged
four-state reset check       no control output unknown after reset, in a four-state simulation
============================ ===================================================================


120 MHz grade
-------------

The 120 MHz grade has the function of release 1.2 with ``core_clk`` at
8.33 ns, for switches that run their core at that rate. It fits the same
package and board: outline, pads and pad order, pinout, macros, power grid,
pad ring, fill rules, interface clocks and every port budget are those of
release 1.0. Its RTL is release 1.2's with one patch of its own
(``eco/grade_120/grade_120.patch``), synthesized as a whole, and its layout is
built afresh by the flow of release 1.0 with the settings of
``flow/grade_120``. Its constraints are those of release 1.0 with the core
period, its uncertainty and every bound of one core period at 8.33 ns
(``constraints/grade_120``).

What changes with the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ========================= =========================
Figure                         106 MHz                   120 MHz grade
============================== ========================= =========================
core period, setup uncertainty 9.43 ns, 0.283 ns         8.33 ns, 0.25 ns
slot of 9 cycles               84.9 ns                   75.0 ns
cells a second each way        11.78 million             13.34 million
``PACE_INTERVAL`` for OC-12    19,207 (75.03 cycles)     21,743 (84.93 cycles)
``AVG_INTERVAL`` at reset      11,776 slots (1.0 ms)     13,339 slots (1.0 ms)
``LINK_CELLS``                 rate x interval x 9 /     rate x interval x 9 /
                               106e6                     120e6
bound on crossings and         9.43 ns                   8.33 ns
asynchronous inputs
settling time of a             about 8.6 ns              about 7.5 ns
synchronizer's first stage
BIST march of 10,277 cycles    96.9 us                   85.6 us
sweep of 128 slots             10.9 us                   9.6 us
============================== ========================= =========================

Software reads the grade from ``ID`` (version 0x13) and programs the intervals
of its column. The reset value of ``AVG_INTERVAL`` keeps the averaging
interval at 1.0 ms in both grades, and a pacing interval of 707.8 ns paces a
port within 0.01% of the OC-12 rate in both.

A two-flop synchronizer's first stage has one core period less its own clock
to output (about 0.45 ns at the slow corner) and the second stage's setup
(about 0.35 ns) to settle, so 1.1 ns less than at 106 MHz. The project has no
figure of the flops' resolution time constant, so no failure rate is derived
for either grade. Every crossing keeps its scheme, and the crossings and
asynchronous inputs are bounded by the shorter period, so that a Gray
pointer's bits still land within one cycle of each other.

What does not change: the slot schedule of the engine and its table accesses,
the descriptor ports on the 100 MHz ``arr_clk``, the SPI, the four scan chains
and the test modes at 40 ns, the BIST's cycle count, and the RM rewrite's
limit of 8 core cycles.

SRAM reads
~~~~~~~~~~

At 8.33 ns the read budget of the widest macro leaves nothing for wire and
skew:

======================================== ==========
Item                                     ns
======================================== ==========
period                                   8.33
clock to output, 7.33 x 1.05             -7.70
setup uncertainty                        -0.25
setup of a scan flop (sg13g2_sdfrbpq_1)  -0.34
left for wire, clock skew and derate     0.04
======================================== ==========

With release 1.0's clock plan, which balances the SRAM clock pins with the
registers, the routed grade's SRAM reads started at -0.008 ns at global route.
The inputs of every macro had 2.0 ns and more of setup slack. The grade's
clock plan therefore clocks each SRAM early on purpose. The tree is built
without the SRAM clock pins (``flow/grade_120/cts.tcl``). Each SRAM then gets
a ``sg13g2_buf_8`` of its own at its clock pins, fed from the tree net four
levels above the leaf of the register that takes its read data, or higher
where that net would exceed the fanout limit of 8
(``flow/grade_120/post_cts.tcl``). The registers keep the read data's place
at the pin row as in release 1.0.

============================ ======================= ==============================
SRAM clock, slow corner      planned                 routed, hand-off parasitics
============================ ======================= ==============================
latency, registers' mean     about 0.7 ns early      0.63 to 0.92 ns early (1.015
1.93 ns                                              to 1.306 ns)
worst read into a register   positive                +0.322 ns (``u_conn``)
worst input setup            at least 0.5 ns         +0.654 ns (``u_link3``, tapped
                                                     five levels up)
============================ ======================= ==============================

Chain tails
~~~~~~~~~~~

A chain's tail drives ``scan_out`` in operation too. The first routed grade
ended chain 0 on ``u_engine/arrival_conn[9]``, which the reset clears but which
loads an unwritten arrival FIFO entry once traffic runs, and the four-state
reset check found ``scan_out[0]`` unknown. The grade therefore sets
``SCAN_TAIL_KNOWN_CONE = 1``, with which the stitch (``flow/scan_stitch.tcl``,
the one stitch of every level) also asks of a tail that its input come only
from flops that the reset clears, ports and constants, and moves the nearest
earlier flop that meets every rule to the end, as for the other rules. The
released levels leave the setting off and rebuild to their released final
DEFs.

Spare cells
~~~~~~~~~~~

The grade carries the spare groups of the Spare cells section from its first
layout. The spare stage of release 1.1's spare base (``flow/eco_spares.tcl``)
runs on the grade's routed database with the same grid rule, mix and tie
rules, and writes its final database. The grid, anchored on the grade's own
register block, gives 19 groups of 30 cells (570 cells).

Figures
~~~~~~~

From the grade's whole sign-off run (runs/runs.csv, SIGNOFF PASS) and its own checks:

=============================== =================================== ==========================
Figure                          Grade                               Release 1.2
=============================== =================================== ==========================
worst setup, func, slow         +0.322 ns (``u_conn`` read)         +0.128 ns at 9.43 ns
worst hold, fast                +0.068 ns                           +0.043 ns
throughput, workload run        13.339 Mcells/s                     11.783 Mcells/s
paced throughput                11.308 Mcells/s                     11.309 Mcells/s
BIST                            10,277 cycles                       10,277 cycles
cells, synthesized / routed     25,942 / 31,585 with 570 spares     26,019 / 31,784
utilization                     52.4%                               52.5%
scan chains                     1,486 to 1,487                      1,479 to 1,508
IR drop                         0.21%                               0.18%
power, workload run             58.43 mW                            54.63 mW
=============================== =================================== ==========================



Low-power respin
----------------

Release 1.4 is a respin of release 1.2 for the next set of base masks, with
the core's power cut where it goes. It keeps release 1.2's function,
registers, package, pinout and 106 MHz clock, and release 1.0's outline, pad
ring, macros and their places, power grid, keep-out, fill rules, scan plan
and constraints. Its RTL is release 1.2's with one patch of its own
(``eco/lp/lp.patch``), synthesized as a whole, and its layout is built afresh
by release 1.0's flow with the settings and scripts of ``flow/lp``. It reads
release 1.0's constraint files, since none of them differs.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power goals hold on the steady traffic of the bench's workload run, from
341,100 to 510,800 ns, at the typical corner in func. One arrival and one
departure pass in every slot there. Release 1.2 drew 76.78 mW there, 31.35 mW
of it in the core. Its registers took 17.13 mW, because every flop that is
clocked in every cycle takes about 4.6 uW at 106 MHz whether its data changes
or not, and most of the 3,900 flops outside the descriptor FIFOs hold values
that change once an averaging interval, once a slot for one port, or on a host
write. The clock tree took 7.85 mW and the SRAMs 5.12 mW.

Clock gating rule
~~~~~~~~~~~~~~~~~

A register group is a set of flops loaded under one condition.

- A group of at least eight flops whose load condition is not true in every
  cycle of steady traffic gets one clock gate, ``qm_clock_gate``
  (``sg13g2_slgcp_1``), with ``scan_en`` on its test enable, so that every
  gated register still shifts and captures.
- A gated register loads under its gated clock and keeps no hold multiplexer.
  Every branch of its process assigns it.
- A register that loaded its own value in most cycles (a count plus zero, a
  shift of zeros into zeros) loads only when its value changes, and is then
  gated by the first rule.
- Per-port arrays get one gate a port where each port's part loads under its
  own condition.
- A gate whose registers have an asynchronous reset also opens while that
  reset is asserted. The registers then also take their reset value at clock
  edges, as the free-running registers do, which a simulation that acts on a
  reset only at its edge needs when the reset is already asserted at the start.
  Gates whose registers have no reset do not take the term.
- Groups of fewer than eight flops, and registers that load in every cycle,
  stay on the free-running clock.

The smallest group that pays for its gate follows from the sign-off power
check of the respin's first layout. A gate cell takes about 1.9 uW on steady
traffic, most of it in its clock pin, against about 4.6 uW for a free-running
flop and under 0.1 uW for a gated flop that rarely loads. In power alone one
flop would pay for a gate. The bound of eight comes from the tree and the
area: a gate is one more sink of the always-running trunk, and its leaf needs
a buffer of its own below a cluster of eight (the fanout limit), and the gate
(30.8 um2) outweighs the hold multiplexers of fewer flops.

No gated group keeps a hold multiplexer.

Gated groups
~~~~~~~~~~~~

======================== ======= ============= =================================================
Unit                     Gates   Flops gated   Groups and what loads them
======================== ======= ============= =================================================
``u_rate``               37      1,340         per-port depth, input and active counts (a
                                               slot's port), the interval snapshot and each
                                               port's target rate, fair share and load factor
                                               (an interval's end), the round's work registers
``u_rate/u_divider``     2       73            remainder, quotient and step, the divisor (busy)
``u_regs``               44      982           configuration and port registers (a host write),
                                               counters (their event), watermarks (a new
                                               extreme), indirect access data
``u_engine``             9       186           slot rows of the arrival and departure (a slot's
                                               phase), free-list head, tail and count
``u_engine/u_scheduler`` 25      349           per-port list head and tail (a slot's port),
                                               pacing credit, the pick
``u_rm_rewrite``         3       219           the three stages (a departure)
``u_bist``               2       27            march word and cycle count (busy)
SRAM wrappers            7       176           output register (a read)
``u_arr_rx``             4       62            descriptor words (a frame word)
``u_dep_tx``             2       64            departure word and shift register (a frame)
FIFO entries             32      2,048         as in release 1.0
all                      167     5,526         of 5,947 design flops
======================== ======= ============= =================================================

Besides the gates, the ``u_act`` tag write of cycle 4 goes out only for a
connection's first arrival in an averaging interval, since the row already
holds the current tag otherwise. The divider and the BIST controller stop with
their gates when idle. Two SRAM accesses stay although a slot may not use
them: the ``u_rm`` read of cycle 2 goes out for every departure, because the
cell's kind is known only in cycle 4, and the ``u_act`` read of cycle 0 goes
out even when the port's list holds one connection, because the list's head
and tail sit in the scheduler.

No violation was left on the routed layout, so the respin needed no repair
stage on its routed database.

Clock tree
~~~~~~~~~~

Each gate is placed at the centre of the registers that it clocks before the
tree is built (``flow/cts.tcl``), so that its own leaf tree is short. The tree
builder then takes each gate's clock pin as a sink of the trunk and balances
the gated branches against the free-running ones. The gates sit five to nine
levels below the pad and about 0.57 ns ahead of the registers' mean at the
slow corner. An enable is launched by a register of the same clock and must
reach the gate's latch before the gate's own clock edge, so an enable path has
the period less that lead. Sign-off times these paths against the gate's setup
and hold in every mode. On the respin's routed layout the tightest enable path
keeps +2.69 ns of setup at the slow corner (a departure FIFO entry's gate, as
in release 1.0) and +0.27 ns of hold at the fast corner (the gate of the
``u_rm`` output register), in func with the layout tool's extraction.

On steady traffic the leaves behind the gates switch only when their
registers load, and the always-running trunk above the gates takes most of the
tree's power. Release 1.0's tree settings (clusters of eight within 160 um,
buffers of sizes 2 to 16) are kept. A trunk built without ``sg13g2_buf_16``
took 56 more buffers and drew 3% more, because the smaller buffers' extra
levels outweighed their lower input load (runs/lp-power.rst).

Once the tree is built and repaired, cells off the critical paths give their
spare slack back for smaller sizes (``flow/lp/post_cts.tcl``).

Utilization
~~~~~~~~~~~

The outline is release 1.0's, sized for 53% of the free core with release
1.0's netlist, and the respin is a drop-in replacement in the same package, so
the outline stays. A gated register has no hold multiplexer, so the respin
needs less area than release 1.2, and its utilization is a result. The routed
floorplan check holds it to the upper bound of the window alone (54.5%) and
reports the figure. No cell is added to raise it.

Spare cells
~~~~~~~~~~~

The respin carries the spare groups of the Spare cells section from its first
layout, placed by the spare stage of the spare base on its routed database, as
in the 120 MHz grade.


One die for both clocks
-----------------------

Release 1.5 is one die for boards that clock the core at 106 MHz and at
120 MHz. It is the respin's gated design with two patches of its own
(``eco/die/die.patch`` and ``eco/die/list_link.patch``), synthesized as a whole and laid out once, closed at
8.33 ns at the slow corner, and signed off twice on the same final DEF, GDS
and netlists:

=================== ========== ================================ ===========================
Level               Core clock Constraints                      Bench
=================== ========== ================================ ===========================
``nelson_qm_lp106`` 9.43 ns    release 1.0's (``constraints``)  design file at 9.43 ns
``nelson_qm_lp120`` 8.33 ns    the grade's                      design file at 8.33 ns
                               (``constraints/grade_120``)      (``design_120.json``)
=================== ========== ================================ ===========================

Both keep release 1.2's outline, pads, pad order and pins, every interface
clock and port budget, the four modes, and the power goals of their clock on
the workload run's steady traffic. Software tells the clocks apart by
``CORE_CLOCK`` (interface specification, Core clock), not by ``ID``, which
reads 0x4E514D24 at either clock.

Function
~~~~~~~~

The patch adds the clock meter ``qm_clock_meter``. A 10-bit counter on
``arr_clk`` toggles a flag at the end of every 1,024 cycles, a two-flop
synchronizer takes the flag into the core, and a core counter is stored at
each change with its valid bit. The stored count and the valid bit load
through a clock gate once a window. The ``arr_clk`` counter takes the
interface's pin reset alone, because an interface hold would restart it while
the core side goes on counting (runs/die-bench.rst). The crossing is listed
with the others in both sign-off configurations.

``scan_out[3:0]`` is held low outside test mode by an ``sg13g2_and2_1`` with
``test_mode`` in front of each pad. The RTL ties the pads to zero and the scan
stitch connects each chain's tail to its pad after synthesis, so a gate in the
RTL would be gone by then. The stitch places the gates itself
(``SCAN_OUT_GATE = 1`` in ``flow/die/config.mk``) and checks, as it traces each
chain, that the pad is driven through its gate by ``test_mode``. In the
respin the tails switched the four pads in operation.

The scheduler writes the link from a port's tail register to a newly active
connection only while that port's list has connections
(``eco/die/list_link.patch``). Releases 1.0 to 1.4 wrote it into an empty
list too, through a tail register that after ``rst_n`` names connection 0
and after a port move can name a connection in another port's list
(interface specification, Departures).

Layout
~~~~~~

The layout is built from the die's synthesis by release 1.0's flow with the
settings and scripts of ``flow/die``:

- release 1.0's floorplan, pad ring, power grid, keep-out, fill and scan plan,
  because the die replaces release 1.2 in the same package;
- the grade's constraints for synthesis, placement, tree, repair and routing,
  because the die must meet the shorter period, and 106 MHz then holds with
  1.1 ns to spare;
- the respin's gates, gate placement (``flow/cts.tcl``) and power recovery
  after the tree's repair, for the power goals of both clocks;
- the grade's early SRAM clocks (``flow/die/cts.tcl``,
  ``flow/die/post_cts.tcl``) with two changes below;
- no chain tail rule (below);
- the spare groups of the Spare cells section, placed by the spare stage on
  the routed database, as in the grade and the respin.

SRAM clocks
~~~~~~~~~~~

At 8.33 ns the widest SRAM's read leaves 0.04 ns for wire, skew and derate
(120 MHz grade, SRAM reads), so each SRAM is again clocked early on purpose.
The register that takes an SRAM's read data is now behind a clock gate. A tap
below that gate would stop the SRAM's clock whenever the gate is shut, so the
tap net lies at least four levels above the register's leaf and above every
gate on its path. On the die every such gate sat three or four levels up, so
the taps stand four levels up.

The grade placed each tap buffer at its SRAM's clock pins. On the die's first
layout two taps hung on one trunk net, and their wires to ``u_link0`` and
``u_link1`` slowed every sink below that net: the output registers of those
two SRAMs arrived 0.2 to 0.25 ns after the rest, and made up the register
skew. Each tap buffer now stands beside the driver of the net that it taps
and drives the wire to its SRAM itself.

============================ =============================== =============================================
SRAM clock, slow corner      planned                         routed, layout tool's extraction
============================ =============================== =============================================
taps                         four levels up, above the gates four levels up, gates three or four levels up
latency against registers    about 0.6 ns early              0.53 ns early (1.415 to 1.542 ns against a
                                                             mean of 2.036 ns)
============================ =============================== =============================================

Register skew
~~~~~~~~~~~~~

The respin's register skew at the slow corner rose to 0.308 ns from release
1.2's 0.190 ns. On the die it is a result of the tree builder, which balances
the gated branches against the free ones, and of the taps:

================================================= ================= =================
Layout (own clock report, final database)         Slow              Fast
================================================= ================= =================
first layout, taps at the SRAM pins               0.452 ns          0.186 ns
same placement, taps beside the tapped net        0.290 ns          0.121 ns
final RTL and layout                              0.208 ns          0.092 ns
release 1.4 (respin)                              0.308 ns          0.124 ns
release 1.2                                       0.190 ns          0.078 ns
================================================= ================= =================

The tree builder's own skew limit did not move the tree: a run with
``-max_skew`` at 0.15 ns built the same tree as at 0.3 ns. The final layout's
spread depends on its placement as well: on the second layout's placement
the ``u_link0`` and ``u_link1`` output registers were still 0.05 ns behind the
rest. The final figures are from runs/die-closure.rst.

Chain tails
~~~~~~~~~~~

The tail rule of the grade (``SCAN_TAIL_KNOWN_CONE = 1``) exists for the
four-state reset check, which found a ``scan_out`` pad unknown once traffic
ran, because the pad followed its tail flop. On the die the pad follows
``test_mode`` low in operation, so the reset check no longer needs the rule,
and ``flow/die`` leaves it off. The grade and the respin keep it, since their
pads still follow their tails. The stitch's other tail rules (a flop that the
reset clears, no synchronizer's first stage) hold on every level.

Utilization
~~~~~~~~~~~

As in the respin, the outline is release 1.0's and utilization is a result,
held to the window's upper bound of 54.5% by the routed floorplan check.
