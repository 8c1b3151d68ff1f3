Nelson-QM interface
===================

Nelson-QM is the queue manager of a two-chip ATM switch core. The cell-memory
chip stores the 53-byte cells and tells Nelson-QM of each arrival with a
six-word arrival descriptor. Nelson-QM queues the cell's buffer on its
connection, schedules departures per output port, computes explicit rates for
ABR connections, and tells the cell-memory chip what to send with a six-word
departure descriptor. A host sets up connections and reads status over SPI.

This document specifies everything that can be seen at the pads: pins,
descriptor formats and bus timing, the SPI frame, the register map and the
behaviour at resets. It is complete enough to verify the chip from.


Pins
----

Every signal pin is a pad of the kit's I/O library. Inputs use
``sg13g2_IOPadIn``, the departure bus and its clock ``sg13g2_IOPadOut30mA``
(10 pF board load), the other outputs ``sg13g2_IOPadOut16mA``.

============= ===== ===== ======== ==================================================
Pin           Dir   Width Side     Function
============= ===== ===== ======== ==================================================
arr_clk       in    1     west     interface clock from the cell-memory chip, 100 MHz
arr_data      in    16    west     arrival bus data, sampled on rising arr_clk
arr_frame     in    1     west     arrival bus frame, sampled on rising arr_clk
dep_clk       out   1     east     forwarded interface clock, inverted arr_clk
dep_data      out   16    east     departure bus data, changes after rising arr_clk
dep_frame     out   1     east     departure bus frame
core_clk      in    1     north    core clock, 106 MHz (120 MHz grade: 120 MHz); scan clock in test mode
rst_n         in    1     north    chip reset, asynchronous, active low
port_ready    in    8     north    output port ready, asynchronous, one bit a port
arr_hold      out   1     north    arrival hold, changes after rising arr_clk
irq           out   1     north    interrupt, active high, core_clk domain
spi_sclk      in    1     south    SPI clock, mode 0, 20 MHz at most
spi_cs_n      in    1     south    SPI chip select, active low
spi_mosi      in    1     south    SPI data in, sampled on rising spi_sclk
spi_miso      out   1     south    SPI data out, changes after falling spi_sclk
test_mode     in    1     south    0 in operation; 1 selects core_clk for every clock
scan_en       in    1     south    scan shift enable; 0 in operation
scan_in       in    4     south    scan chain inputs
scan_out      out   4     south    scan chain outputs
============= ===== ===== ======== ==================================================

The 18 supply pads are five core VDD, five core VSS, four IOVDD and four
IOVSS. The pad order on each side is given in the plan (Pads).

The three input clocks are asynchronous to each other. ``port_ready`` and
``rst_n`` are synchronized on chip, so they may change at any time. A pulse
on ``rst_n`` must last at least 32 ``arr_clk`` cycles (320 ns), long enough
for descriptors already begun on the arrival bus to end inside it. The
cell-memory chip synchronizes ``arr_hold``, and the host treats ``irq`` as
asynchronous, so neither has a setup or hold requirement. ``arr_hold``,
``irq``, ``spi_miso`` and ``scan_out`` drive at most 2 pF on the board. In
operation ``test_mode`` and ``scan_en`` must be held low.


Descriptor buses
----------------

Both buses carry 16-bit words, one per arr_clk cycle, in frames of exactly
six words. Word 0 goes first. The frame signal is high for the six words of a
descriptor. Descriptors may follow each other with no gap, in which case the
frame signal stays high; a descriptor begins at the first word with the frame
high after a low frame or after six words.

Arrival bus
~~~~~~~~~~~

The cell-memory chip drives ``arr_data`` and ``arr_frame`` so that they are
valid from 3.0 ns before to 1.5 ns after each rising edge of ``arr_clk`` at
the pads. A frame that falls before its sixth word is discarded.

``arr_hold`` asks the cell-memory chip to stop sending descriptors. After
``arr_hold`` is seen high at a rising edge of ``arr_clk``, the sender may
begin at most two more descriptors, their first words sampled at the first to
fourth rising edges of ``arr_clk`` after that edge, so the allowance covers the
sender's own synchronizer. Nelson-QM asserts ``arr_hold`` while three or fewer entries of
the arrival FIFO are free, so the descriptor being received and two more
always fit, at every allowed FIFO depth. ``arr_hold`` is also asserted while
any reset or hold is in force and while the engine sweeps its tables (see
Resets). A descriptor that completes while the arrival FIFO is full is lost,
and the sticky flag ``STATUS.overflow`` is set.

Arrival descriptor:

==== ======= ==========================================================
Word Bits    Field
==== ======= ==========================================================
0    15:14   kind: 0 data cell, 1 forward RM cell, 2 backward RM cell, 3 marker
0    13      CLP of the cell
0    12      EFCI of the cell as it arrived
0    11:0    buffer number, a buffer that Nelson-QM granted earlier
1    15:12   epoch, for a marker (zero otherwise)
1    11:10   reserved, zero
1    9:0     connection number
2    15:0    CCR of a forward RM cell, ATM rate format (zero otherwise)
3    15:0    MCR of a forward RM cell, ATM rate format (zero otherwise)
4    15:0    reserved, zero
5    15:0    reserved, zero
==== ======= ==========================================================

Reserved fields are ignored. A marker carries no cell; its buffer and
connection fields are ignored. The cell-memory chip must use only buffers
that were granted to it and not yet returned. Nelson-QM does not check this,
and a buffer used twice corrupts the queues.

Departure bus
~~~~~~~~~~~~~

Nelson-QM launches ``dep_data`` and ``dep_frame`` on the rising edge of
``arr_clk`` and forwards the inverted clock on ``dep_clk``, so the rising
edge of ``dep_clk`` falls in the middle of each word. At the pads, data is
valid at least 3.0 ns before and 1.5 ns after each rising edge of
``dep_clk``, into a 10 pF load. The receiver samples on the rising edge of
``dep_clk``.

Departure descriptor:

==== ======= ==========================================================
Word Bits    Field
==== ======= ==========================================================
0    15      departure valid: a cell departs
0    14      grant valid: a buffer is granted
0    13      grant reset
0    12      CLP of the departing cell
0    11:0    departing buffer (zero without a departure)
1    15:12   epoch: the epoch that a grant reset starts, else the current one
1    11:0    granted buffer (zero without a grant)
2    15:13   output port of the departing cell
2    12      EFCI of the departing cell (as arrived, or marked)
2    11      CI, for a backward RM cell (zero otherwise)
2    10      NI, for a backward RM cell (zero otherwise)
2    9:0     connection of the departing cell
3    15:0    ER for a backward RM cell, ATM rate format (zero otherwise)
4    15:14   kind of the departing cell (as in the arrival descriptor)
4    13:0    zero
5    15:0    zero
==== ======= ==========================================================

Without a departure, words 2 to 4 are zero and word 0 carries only the grant
bits. A grant reset descriptor carries no departure and no grant; every
other descriptor carries a departure, a grant or both.

The cell-memory chip must handle departure descriptors in order. It sends a
departing cell's payload before it writes a later grant of the same buffer,
so a buffer may be granted again as soon as its departure descriptor is
written. The departure bus has no flow control; the output ports are held
off by ``port_ready``.


Queueing
--------

Slots
~~~~~

The engine works in slots of exactly nine core_clk cycles. In each slot it
takes at most one arrival descriptor from the arrival FIFO and writes at most
one departure descriptor into the departure FIFO. At 106 MHz this is
11.78 million arrivals and departures a second, and at 120 MHz (8.33 ns) in
the 120 MHz grade 13.34 million.

Connections and buffers
~~~~~~~~~~~~~~~~~~~~~~~

There are 1,024 connections and 4,096 buffers. Each connection has one FIFO
queue of buffers, an output port (0 to 7) and a queue limit (0 to 4,095
cells). A connection can be paired with a forward connection for explicit
rate feedback (see Explicit rate).

An arriving data or RM cell is appended to its connection's queue, unless the
queue already holds ``limit`` cells. Then the cell is dropped: its buffer
returns to the free list, ``CNT_DROPS`` counts it, and ``IRQ_STATUS.drop``
is set. A connection with limit zero drops every cell.

Grants
~~~~~~

Free buffers are kept on a free list. A slot grants a buffer (the head of the
free list) whenever the number of granted but unreturned buffers is below
``POOL_SIZE`` and the free list is not empty, in every slot whether or not a
cell departs. Without a departing cell the descriptor is grant-only. A
granted buffer is returned by the arrival descriptor that uses it, whether
the cell is queued or dropped. The free list is first-in first-out: buffers
are granted in the order in which they were freed.

Departures
~~~~~~~~~~

Each output port has a round-robin list of its active connections (those
with cells queued). In each slot the scheduler picks, round robin over the
ports after the port it served last, a port that

- has ``port_ready`` high (after synchronization),
- is due (see Pacing),
- has at least one cell queued,
- and finds room in the departure FIFO.

After a sweep the search starts at port 0.

A port whose ``port_ready`` falls is picked no more than 12 core cycles
after the fall (three for the synchronizer and one slot), so at most one of
its cells leaves after that; descriptors already in the departure FIFO are
still sent. The scheduler sends the head cell of the port's first active
connection, and moves that
connection to the end of the port's list if it still has cells. So the
connections of one port share it cell by cell, and every connection's cells
leave in arrival order.

When a connection's arrival and departure fall in the same slot, the
departure is taken first and the arrival sees its result. A queue of one cell
can thus depart and receive a new cell in the same slot.

Releases 1.0 to 1.4 break this rule after a reset and after a port move. A
connection that becomes active on a port with no active connection also has
its number written as the successor of the connection last added to that
port's list, which is connection 0 after ``rst_n`` and can be a connection
that has since moved to another port. If that connection is active on
another port, that port's list then runs into the new connection, and its
later connections and cells are lost or leave on the wrong port. The die of
release 1.5 writes the link only into a list that has connections.

Pacing
~~~~~~

Each port has a pacing interval ``PACE_INTERVAL`` in units of 1/256 core
cycle. For the OC-12 cell rate of 1.4128 Mcells/s software programs 19,207
(75.03 cycles) at 106 MHz and 21,743 (84.93 cycles) in the 120 MHz grade,
which read ``ID`` version 0x13 (see ID). Both values pace a port within 0.01%
of the OC-12 rate. The port keeps a due time. A port is due when
the current time is at or after its due time. At each departure from the
port the due time becomes ``max(due, now - interval) + interval``. Lateness
is thus carried forward by at most one interval, so the rounding of
departures to whole slots averages out while a port that was held off does
not send a burst afterwards. An interval of zero turns pacing off. A new
interval applies from the port's next departure; the due time already set is
kept.

Explicit rate
~~~~~~~~~~~~~

Every averaging interval (``AVG_INTERVAL`` slots, at least 1,024, the first
starting when a sweep ends) the rate unit computes for each port p:

- the target rate ``TR[p]``, the port's ``LINK_RATE`` reduced by the port's
  live depth ``D[p]`` (cells queued on all its connections):
  ``LINK_RATE`` while ``D <= DEPTH_TH1``; ``LINK_RATE - LINK_RATE/8`` while
  ``D <= DEPTH_TH2``; ``LINK_RATE - LINK_RATE/4`` while ``D <= DEPTH_TH3``;
  ``LINK_RATE/2`` above. The target cells ``TC[p]`` follow from
  ``LINK_CELLS`` in the same way. Divisions by 8, 4 and 2 round down.
- the active count ``A[p]``: the number of the port's connections that had
  at least one arrival (queued or dropped) in the interval, each counted
  once.
- the input count ``I[p]``: the arrivals on the port in the interval, queued
  or dropped.
- the fair share ``FS[p] = floor(TR[p] / max(1, A[p]))``, in cells/s.
- the reciprocal load factor ``LR[p] = min(65535, floor(TC[p] * 256 / max(1,
  I[p])))``, an unsigned number with eight fraction bits.

``TR``, ``FS`` and ``LR`` take effect together for each port as soon as the
port is computed, and all eight ports are computed within 1,000 core cycles
of the interval's end. A round also runs right after every sweep, within
1,000 core cycles of its end, with ``A`` and ``I`` zero, so a port starts with a fair share equal to its target
rate.

A backward RM cell departing on connection c is paired with the forward
connection ``f = PAIR(c)`` on port ``q = PAIR_PORT(c)``. Its departure
descriptor carries

- ``ER = encode(min(TR[q], max(FS[q], scale(CCR[f], LR[q]))))``, where
  ``CCR[f]`` is the CCR of the latest forward RM cell that arrived on f
  (kept in the RM table; a forward RM cell writes it even when the cell is
  dropped at its queue limit, but not while arrivals are discarded; the
  table holds no defined value after power-up until a cell, the host or the
  BIST writes it),
- ``CI = D[q] > CI_TH`` and ``NI = D[q] > NI_TH``.

A data cell departing on port p has its EFCI bit set if it arrived with EFCI
set or if ``D[p] > EFCI_TH``. RM cells keep the EFCI bit with which they
arrived. Here ``D`` is the port's depth at the start of the slot in which
the cell departs, that cell included.

The ATM rate format is a 16-bit word with bit 15 zero, bit 14 nz, bits 13:9
the exponent e and bits 8:0 the mantissa m. Its value is
``nz * 2^e * (1 + m/512)`` cells/s. The functions above are exact:

- ``scale(R, L)`` is zero when ``nz`` of R is zero, else
  ``min(2^24 - 1, floor((512 + m) * L * 2^e / 2^17))``.
- ``encode(x)`` is zero for x = 0, else ``nz = 1``, ``e = floor(log2 x)`` and
  ``m`` the nine bits below the leading one of x (for e < 9, the bits of x
  below the leading one shifted up to fill nine bits), truncated.

Active tags
~~~~~~~~~~~

The active count uses a 6-bit interval tag per connection, kept beside the
connection's place in the active lists. Intervals are numbered 1 to 63
cyclically; tag 0 means "not recent". An arrival counts its connection as
active when the stored tag differs from the current interval's number, and
then stores the current number. In slots with free table cycles the engine
visits every connection in turn and sets a tag that differs from the current
interval's number to 0, without overwriting a tag stored in the same slot.
Every connection is visited once in 1,024 slots, which is why
``AVG_INTERVAL`` is at least 1,024: no stale tag survives long enough to
equal the current interval's number again.


SPI
---

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge and changed after the falling edge), most significant bit first, up to
20 MHz. Each frame is 48 bits while ``spi_cs_n`` is low:

======= ======================================================
Bits    Field
======= ======================================================
47      1 read, 0 write
46:40   register address (word address)
39:32   turnaround, ignored; spi_miso is low
31:0    data: write data on spi_mosi, read data on spi_miso
======= ======================================================

At the pads, ``spi_mosi`` must be valid from 10 ns before to 10 ns after
each rising edge of ``spi_sclk``. ``spi_cs_n`` changes only while
``spi_sclk`` is low, no later than 15 ns after a falling edge or 10 ns before
the first rising edge of a frame, and ``spi_miso`` is valid
from 0 to 15 ns after each falling edge, which leaves a 20 MHz master 10 ns
of setup. A write takes effect when the 48th bit has been sampled. A frame that ends
early is ignored, and a frame that goes on past 48 bits is ignored from bit
49 on. A read is passed to the core at the eighth rising edge, when the
address is complete, and the register is sampled during the turnaround. A
request of either kind reaches the core through the same synchronizer, so a
read whose eighth rising edge coincides with a write's 48th is sampled in the
core cycle in which that write takes effect. ``spi_cs_n`` must be high for at least 100 ns between
frames. ``spi_miso`` is low except in bits 31:0 of a read.


Registers
---------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes.
A read of an unlisted address returns zero. All registers take their reset
value at a pin reset (``rst_n``) only.

Global registers
~~~~~~~~~~~~~~~~

======= ================ ==== =========== ====================================================
Address Name             Type Reset       Fields
======= ================ ==== =========== ====================================================
0x00    ID               RO   see ID      [31:8] chip identity 0x4E514D, [7:0] version (see ID)
0x01    CONTROL          RW   0           [0] engine_hold, [1] interface_hold
0x02    BIST_CONTROL     WO   0           [0] start: writing 1 starts the memory BIST; reads zero
0x03    STATUS           RO   -           see below
0x04    IRQ_STATUS       W1C  0           [0] bist_done, [1] engine_running, [2] overflow, [3] drop, [4] pool_empty
0x05    IRQ_ENABLE       RW   0           same bits as IRQ_STATUS
0x06    BIST_CYCLES      RO   0           [16:0] core cycles of the last march, start to done
0x07    POOL_SIZE        RW   64          [12:0] granted but unreturned buffers allowed (0 to 4,096)
0x08    AVG_INTERVAL     RW   see ID      [19:0] averaging interval in slots; values below 1,024 act as 1,024; a new value applies to the interval under way
0x09    DEPTH_TH1        RW   4,095       [12:0] first target-rate threshold
0x0A    DEPTH_TH2        RW   4,095       [12:0] second target-rate threshold
0x0B    DEPTH_TH3        RW   4,095       [12:0] third target-rate threshold
0x0C    EFCI_TH          RW   4,095       [12:0] EFCI marking threshold
0x0D    CI_TH            RW   4,095       [12:0] CI threshold
0x0E    NI_TH            RW   4,095       [12:0] NI threshold
0x0F    CORE_CLOCK       RO   0           [11:0] core_clk cycles in 1,024 arr_clk cycles, [31] valid (release 1.5)
0x10    MEM_ADDR         RW   0           [9:0] row, [18:16] table (see Memory access)
0x11    MEM_WDATA0       RW   0           write data bits 31:0
0x12    MEM_WDATA1       RW   0           write data bits 63:32
0x13    MEM_CMD          RW   0           write: [0] read, [1] write (both or neither: ignored); read: [0] busy, [1] refused: the last command was refused
0x14    MEM_RDATA0       RO   0           read data bits 31:0
0x15    MEM_RDATA1       RO   0           read data bits 63:32
0x16    FREE_LOW         RS   4,096       [12:0] lowest FREE_COUNT since the last write or pin reset (release 1.1)
0x17    OUTSTANDING_HIGH RS   0           [12:0] highest OUTSTANDING since the last write or pin reset (release 1.1)
0x18    CNT_ARRIVALS     CW   0           cells queued
0x19    CNT_DROPS        CW   0           cells dropped at the queue limit
0x1A    CNT_DISCARDS     CW   0           arrivals discarded while waiting for a marker
0x1B    CNT_DEPARTURES   CW   0           cells departed
0x1C    CNT_GRANTS       CW   0           buffers granted
0x1D    OUTSTANDING      RO   0           [12:0] granted but unreturned buffers
0x1E    FREE_COUNT       RO   0           [12:0] buffers on the free list
0x1F    EPOCH            RO   0           [3:0] epoch of the last grant reset
======= ================ ==== =========== ====================================================

CW counters are 32 bits, wrap, and are cleared by a write of any value and
by a pin reset. They keep counting across engine and interface holds.

RS registers are watermarks: a write of any value restarts them (see
Watermarks). In release 1.0, addresses 0x16 and 0x17 are unlisted and read
zero. Before release 1.5, address 0x0F is unlisted and reads zero (see Core
clock).

Watermarks
~~~~~~~~~~

``FREE_LOW`` and ``OUTSTANDING_HIGH`` keep the extremes of ``FREE_COUNT``
and ``OUTSTANDING`` between reads, so that ``POOL_SIZE`` and the queue
limits can be set from live traffic. A read does not change them. A write
of any value restarts the register that it addresses, and leaves the other
one alone.

The watch runs while the engine is in operation, that is while
``STATUS.running`` or ``STATUS.discarding`` is set. In each core cycle of
the watch, ``FREE_LOW`` takes ``FREE_COUNT`` if that is lower, and
``OUTSTANDING_HIGH`` takes ``OUTSTANDING`` if that is higher, so each
register follows its count one core cycle late. While the engine is held,
sweeps its tables or waits for the BIST march, both counts read zero and the
watch is paused. While it writes its grant reset, the watch is paused as
well, with ``FREE_COUNT`` at 4,096 and ``OUTSTANDING`` at zero. The registers keep their values
through a pause, so a hold, a sweep or a march neither pulls ``FREE_LOW``
to zero nor clears ``OUTSTANDING_HIGH``. The engine runs again with 4,096
buffers free and none outstanding, and the watch goes on from there.

======================== ====================== ==========================
Event                    FREE_LOW               OUTSTANDING_HIGH
======================== ====================== ==========================
pin reset (rst_n)        4,096                  0
engine or interface hold kept, watch paused     kept, watch paused
BIST march               kept, watch paused     kept, watch paused
write while watching     FREE_COUNT             OUTSTANDING
write while paused       4,096                  0
======================== ====================== ==========================

A write takes the count as it reads in the core cycle in which the write
takes effect. A read returns the register as it stands in the core cycle in
which it is sampled, which covers the counts up to the cycle before.

STATUS:

===== ============== ==========================================================
Bits  Name           Meaning
===== ============== ==========================================================
0     running        the engine queues and schedules cells
1     sweeping       the engine is sweeping its tables
2     discarding     a grant reset is waiting for its marker
3     held           the engine is held (CONTROL, BIST or reset)
4     bist_running   the memory BIST runs
5     bist_done      the last march has finished (cleared by a new start); the sweep follows
6     overflow       a descriptor was lost at a full arrival FIFO (sticky; cleared by rst_n or interface_hold)
14:8  bist_fail      one bit per table: 8 to 11 link0 to link3, 12 conn, 13 rm, 14 act; valid while bist_done is set
===== ============== ==========================================================

Bits 0 to 3 all read zero while the grant reset is written, for up to one
slot after the sweep.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It is
registered, so it follows the status and enable bits one core cycle late.
``IRQ_STATUS.engine_running`` is set when the marker that ends a grant reset
arrives.

``IRQ_STATUS.pool_empty`` (release 1.2) is set in every core cycle of the
watermark watch (see Watermarks) in which ``FREE_COUNT`` is zero, that is,
when no buffer is left to grant. The bit shows one core cycle later. While
the watch is paused (engine or interface hold, sweep, grant reset write and
BIST march) nothing sets it, although ``FREE_COUNT`` reads zero through the
hold, the sweep and the march, and the bit keeps its value. A pin reset
clears it, as it clears ``IRQ_ENABLE``. In releases
1.0 and 1.1, bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads zero and
ignores writes.

ID
~~

Bits 31 to 8 of ``ID`` read 0x4E514D in every release. Bits 7 to 0 give the
version, so that software can tell which registers exist.

======= ============ ========= ==================================================
Release ID           Core      Registers added
======= ============ ========= ==================================================
1.0     0x4E514D01   106 MHz   none
1.1     0x4E514D01   106 MHz   ``FREE_LOW``, ``OUTSTANDING_HIGH``
1.2     0x4E514D03   106 MHz   ``IRQ_STATUS.pool_empty``, ``IRQ_ENABLE.pool_empty``
1.3     0x4E514D13   120 MHz   none (the function of release 1.2)
1.4     0x4E514D23   106 MHz   none (the function of release 1.2)
1.5     0x4E514D24   either    ``CORE_CLOCK``
======= ============ ========= ==================================================

Bit 5 of the version is set in the low-power respin of release 1.4, whose
registers, reset values and behaviour are release 1.2's in every other
respect. Bit 4 of the version is set in the 120 MHz grade. Its registers and their
behaviour are those of release 1.2, except the reset value of
``AVG_INTERVAL``. Software programs ``PACE_INTERVAL``, ``AVG_INTERVAL`` and
``LINK_CELLS`` in core cycles or slots, so it takes the grade's values from
``ID``:

=================== ================= ================= ===================
Register            106 MHz           120 MHz grade     Time
=================== ================= ================= ===================
AVG_INTERVAL reset  11,776 slots      13,339 slots      1.0 ms
PACE_INTERVAL       19,207            21,743            707.8 ns (OC-12)
=================== ================= ================= ===================

Release 1.5 is one die for both clocks, the gated design of release 1.4
with ``CORE_CLOCK``. Its ``ID`` reads the same at 106 and at 120 MHz, so
software takes the clock from ``CORE_CLOCK`` and programs the column of the
table above that it gives. ``AVG_INTERVAL`` resets to 11,776 slots, which is
1.0 ms at 106 MHz only. At 120 MHz software writes 13,339, as it writes
``PACE_INTERVAL`` and ``LINK_CELLS`` for its clock. Software that takes the
clock from bit 4 of the version must not run on this die: at 120 MHz it would
program the 106 MHz values, and the ports would then be paced 13% above the
OC-12 rate and ER would come out 13% high.

Release 1.1 was meant to read version 2 but reads 1, as release 1.0 does,
so version 2 is never used. Software that reads version 1 must probe
``FREE_LOW`` (zero in release 1.0 after a pin reset, 4,096 in release 1.1)
to tell the two apart.

Core clock
~~~~~~~~~~

``CORE_CLOCK`` counts the ``core_clk`` cycles in each window of 1,024 cycles
of ``arr_clk``, which is 100 MHz on every board, and is updated at the end of
every window (10.24 us). The window's end crosses into the core through a
two-flop synchronizer, so a count can be one above or below the exact
figure. The first window after a pin reset starts part way through and is
not kept, so bit 31 (valid) is set about 20.5 us after the reset. The core
clock is ``CORE_CLOCK[11:0] x 100 MHz / 1,024``:

================ =============== ===============
Core clock       Count           Software uses
================ =============== ===============
106 MHz          1,085 to 1,087  106 MHz values
120 MHz          1,228 to 1,230  120 MHz values
================ =============== ===============

A count below 1,158, halfway between the two, selects the 106 MHz values.

Port registers
~~~~~~~~~~~~~~

Port p (0 to 7) has eight registers at ``0x40 + 8 * p``:

====== ============== ==== ======= ================================================
Offset Name           Type Reset   Fields
====== ============== ==== ======= ================================================
0      PACE_INTERVAL  RW   0       [19:0] pacing interval, 1/256 core cycle; 0 is unpaced
1      LINK_RATE      RW   0       [23:0] link rate in cells/s
2      LINK_CELLS     RW   0       [19:0] cells per averaging interval at the link rate
3      PORT_DEPTH     RO   0       [12:0] cells queued on the port now
4      FAIR_SHARE     RO   0       [23:0] FS of the last computation
5      LOAD_RECIP     RO   0       [15:0] LR of the last computation
6      ACTIVE_COUNT   RO   0       [10:0] A of the last interval
7      INPUT_COUNT    RO   0       [19:0] I of the last interval
====== ============== ==== ======= ================================================

The host computes ``LINK_CELLS`` from the link rate and the interval
(``LINK_RATE * AVG_INTERVAL * 9 / f``, with f the core clock frequency,
106e6 or 120e6).

Memory access
~~~~~~~~~~~~~

The seven tables are read and written indirectly through ``MEM_ADDR``,
``MEM_WDATA0/1``, ``MEM_CMD`` and ``MEM_RDATA0/1``. Writing ``MEM_CMD``
starts an access in the last cycle of the next slot; it finishes within 24
core cycles, long before the next SPI frame can read ``MEM_CMD``. A read
returns the row as it stands at the end of that slot.

====== ======= ====== ============================================================
Table  Name    Width  Row contents
====== ======= ====== ============================================================
0-3    link0-3 16     link entry of a buffer: [11:0] next buffer, [13:12] kind, [14] CLP, [15] EFCI
4      conn    64     connection: [11:0] head, [23:12] tail, [35:24] depth, [38:36] port, [50:39] limit, [60:51] paired forward connection, [63:61] its port
5      rm      32     [15:0] CCR, [31:16] MCR of the latest forward RM cell
6      act     16     [9:0] next connection in the port's active list, [15:10] interval tag
====== ======= ====== ============================================================

Buffer b lives in table ``b[11:10]`` at row ``b[9:0]``. Narrow tables use the
low bits of the data registers, and the other bits of ``MEM_RDATA`` read
zero.

Accesses are refused (``MEM_CMD.refused`` set, nothing written, read data
unchanged) in these cases:

- while the memory BIST runs, or with table number 7;
- a write to a link table or to the act table unless the engine is held.

While the engine is not held, a write to the conn table writes only bits
63:39 (limit, pairing and paired port). Head, tail, depth and port are
written only while the engine is held. Thus a limit can be changed on a live
connection without disturbing its queue, and a connection moves to another
port only while the engine is held. A write to the rm table is always
allowed; a forward RM cell that arrives later overwrites it.


Resets
------

Five things reset part of the chip. Except for the BIST, whose march leaves
every word at zero, none of them erases the rm table or the port, limit and
pairing fields of the conn table.

================= ======================================================= ==========================================
Reset             What is reset                                           What survives
================= ======================================================= ==========================================
rst_n pin         everything; registers take their reset values            SRAM contents named above
engine_hold       engine, scheduler, rate unit, both FIFOs (flushed)      registers, counters, interface logic
interface_hold    arrival receiver, departure sender, both FIFOs, and     registers, counters
                  the engine as for engine_hold
spi_cs_n high     SPI bit counter and shift register                      the last request passed to the core
BIST start        engine held while the march runs                        registers other than BIST status
================= ======================================================= ==========================================

The engine holds while ``rst_n`` is low, while ``CONTROL.engine_hold`` or
``CONTROL.interface_hold`` is set, and while the BIST runs. When the last of
these ends, the engine

1. sweeps its tables in 128 slots: every buffer onto the free list (in order
   0 to 4,095), every connection's head, tail and depth to zero, every act
   row to zero; outstanding grants are forgotten;
2. writes a grant reset descriptor that starts the next epoch (the epoch
   counts 1 to 15 and wraps to 1);
3. discards every arrival (``CNT_DISCARDS``) until a marker with the new
   epoch arrives, then sets ``IRQ_STATUS.engine_running`` and queues
   arrivals again. Markers with another epoch are ignored.

On a grant reset the cell-memory chip must, within 32 arr_clk cycles
(320 ns) of the descriptor's last word, forget its unused grants, drop every
arrival and marker that it has not begun to send, and queue a marker that
carries the grant reset's epoch. ``arr_hold`` stays high until then, so that
marker is the first descriptor that Nelson-QM can receive after the reset,
and no marker left from an earlier reset can end the discard, whatever its
epoch. Grants that follow the grant reset are new.
Cells that were queued are lost. After a BIST the conn and rm tables hold
zero, so connections must be set up again. The sweep that follows a hold
overwrites the link and act tables and the head, tail and depth fields of
the conn table, so writes to them while the engine is held serve only to
test the tables.

``arr_hold`` rises, and no further descriptor starts on the departure bus,
within 150 ns of the 48th rising edge of ``spi_sclk`` of the write that sets a
hold or starts the BIST.

No port accepts a transfer while the logic behind it is in reset:

- ``arr_hold`` is high while ``rst_n`` is low (asynchronously), while the
  interface or engine is held, and while the engine sweeps. It falls 34
  arr_clk cycles after the last word of the grant reset descriptor has left
  the departure bus, so the cell-memory chip first sees it low at the 36th
  rising edge of arr_clk after the edge that launched that word. A grant
  reset that a new hold flushes before it reaches the bus releases nothing,
  but uses its epoch: ``EPOCH`` shows it, and the next grant reset starts the
  epoch after it.
- The departure bus is idle (frame low) while ``rst_n`` is low and while the
  interface is held. An engine hold lets a descriptor that has started on
  the bus finish; the FIFO behind it is flushed.
- SPI frames that end while ``rst_n`` is low are ignored. The first frame
  that starts after ``rst_n`` rises is served. A frame must not be under way
  when ``rst_n`` rises, because the bit count starts again at the release.

The core clock domain samples ``rst_n`` through a synchronizer and asserts
its own reset on a core_clk edge, so that no SRAM input changes between
edges at reset. The outputs ``arr_hold``, ``irq`` and the departure bus
follow ``rst_n`` at once. In test mode the reset synchronizers are bypassed.

In releases 1.0 and 1.1, ``irq`` does not fall at once. Its register takes the
core reset, so ``irq`` falls at the second ``core_clk`` edge after ``rst_n``
falls, and stays high while ``core_clk`` is stopped. Release 1.2 gates the pin
with ``rst_n``.


Order and conflicts
-------------------

Where two requests meet on one address or resource, the outcome is:

================================================== ==============================================================
Case                                               Outcome
================================================== ==============================================================
arrival and departure on one connection, one slot  departure first; the arrival sees the shortened queue
one-cell queue departs and receives in one slot    the new cell becomes head and tail; the connection stays active
buffer departs and is granted again                allowed from the next slot; descriptors are in order
grant with an empty free list                      no grant; the descriptor carries only a departure, or none
grant with OUTSTANDING = POOL_SIZE                 no grant
POOL_SIZE lowered below OUTSTANDING                no grants until enough buffers return
departure FIFO without room                        no departure and no grant in that slot
SPI access to a row in use by traffic              the access is done in the slot's last cycle, after the slot's own reads and writes
SPI write to conn of a live connection             only limit and pairing are written
BIST start during traffic                          the engine holds at once; queued cells are lost; sweep after the march
BIST start while a BIST runs                       ignored
engine_hold and interface_hold both set            the engine resumes when both are clear
marker of another epoch, or a second marker        ignored
arrival of a connection on a port being changed    port changes need the engine held, so this cannot occur
write to FREE_LOW in a cycle in which FREE_COUNT    the register takes the count from before the change; the new
changes                                            count is compared in the next cycle, so a fall is still recorded
write to OUTSTANDING_HIGH in a cycle in which      the register takes the count from before the change; the new
OUTSTANDING changes                                count is compared in the next cycle, so a rise is still recorded
read of FREE_LOW or OUTSTANDING_HIGH in a cycle    the value from before the change; the change shows one core
in which its count changes                         cycle later
write to FREE_LOW or OUTSTANDING_HIGH during a     the register takes 4,096 or 0, and the watch resumes when the
sweep, hold, grant reset or BIST march             engine runs again
write of 1 to IRQ_STATUS.pool_empty in a cycle     the bit stays set, as every event wins over a clear in the same
in which it is set                                 cycle; a later write clears it once FREE_COUNT is above zero
read of IRQ_STATUS in a cycle in which             the value from before the cycle; the new bit shows one core
pool_empty is set                                  cycle later, and ``irq`` one cycle after that
write of 1 to IRQ_STATUS.pool_empty while           the bit clears and stays clear until the watch finds FREE_COUNT
FREE_COUNT is zero and the watch is paused         at zero again
================================================== ==============================================================
