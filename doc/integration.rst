Nelson-QM chip integration
==========================

Nelson-QM is the queue manager of a two-chip ATM switch core for eight OC-12
ports. The cell-memory chip beside it stores the cells. For every arriving
cell the cell-memory chip sends a six-word arrival descriptor, and for every
departing cell Nelson-QM answers with a six-word departure descriptor, which
also grants free buffers. Both buses are 16 bits wide and run on the
cell-memory chip's 100 MHz ``arr_clk``. A host sets up connections and reads
status over SPI, the line interfaces hold off output ports with
``port_ready``, and the board supplies the 106 MHz ``core_clk``. The engine
takes at most one arrival and sends at most one departure every nine core
cycles, up to 11.78 million cells a second in each direction.

The chip is built in IHP SG13G2 on a square die of 2.28 x 2.28 mm with 80
pads. Behaviour at the pins is specified in the Nelson-QM interface, and the
pad order and floorplan in the Nelson-QM plan.


Connections
-----------

============== ================================================ ====================== ======================================
Group          Pins                                             Connected to           Notes
============== ================================================ ====================== ======================================
arrival bus    ``arr_clk``, ``arr_data[15:0]``, ``arr_frame``   cell-memory chip       100 MHz, driven by the cell-memory
                                                                                       chip
departure bus  ``dep_clk``, ``dep_data[15:0]``, ``dep_frame``   cell-memory chip       ``dep_clk`` is ``arr_clk`` inverted
                                                                                       on chip
arrival hold   ``arr_hold``                                     cell-memory chip       synchronized by the cell-memory chip
port ready     ``port_ready[7:0]``                              line interfaces, one   asynchronous, synchronized on chip
                                                                a port
core clock     ``core_clk``                                     board clock            106 MHz, the scan clock in test mode
reset          ``rst_n``                                        board reset            asynchronous, active low
SPI            ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,        host                   mode 0, 20 MHz at most
               ``spi_miso``
interrupt      ``irq``                                          host                   active high, read as a level
test           ``test_mode``, ``scan_en``, ``scan_in[3:0]``,    tester                 ``test_mode`` and ``scan_en`` are
               ``scan_out[3:0]``                                                       held low in operation
============== ================================================ ====================== ======================================

Rules for the cell-memory chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell-memory chip must keep to the rules below. Each is specified in full
in the Nelson-QM interface, in the section that the table names.

=============================== ========================================================================
Nelson-QM interface             Rule
=============================== ========================================================================
Descriptor buses, Arrival bus   After ``arr_hold`` is seen high at a rising edge of ``arr_clk``, at most
                                two more arrival descriptors may begin, their first words sampled at the
                                first to fourth rising edges of ``arr_clk`` after that edge.
Descriptor buses, Arrival bus   Only buffers that were granted and not yet returned are used.
Descriptor buses, Departure bus Departure descriptors are handled in order, and a departing cell's
                                payload is sent before a later grant of the same buffer is written.
Resets                          Within 32 ``arr_clk`` cycles (320 ns) of the last word of a grant reset
                                descriptor, unused grants are forgotten, every arrival and marker not
                                yet begun is dropped, and a marker with the grant reset's epoch is
                                queued.
Pins                            A pulse on ``rst_n`` lasts at least 32 ``arr_clk`` cycles (320 ns).
=============================== ========================================================================


Supplies and pads
-----------------

The 80 pads are 62 signal pads and 18 supply pads, 20 on each side. Inputs
use ``sg13g2_IOPadIn``, the departure bus and ``dep_clk`` use
``sg13g2_IOPadOut30mA``, and the other outputs use ``sg13g2_IOPadOut16mA``.
Every signal pad switches between IOVSS and IOVDD. Each pad carries a
70 x 70 um bond pad whose top layer is TopMetal2. The pad order on each side
is given in the Nelson-QM plan, section Pads.

======== ===== ================================= ======== =========== ===========
Supply   Pads  Sides                             Typical  Slow        Fast
======== ===== ================================= ======== =========== ===========
VDD      5     one west, two north, two south    1.20 V   1.08 V      1.32 V
VSS      5     one west, two north, two south    0 V      0 V         0 V
IOVDD    4     one east, two north, one south    3.3 V    3.0 V       3.6 V
IOVSS    4     one east, two north, one south    0 V      0 V         0 V
======== ===== ================================= ======== =========== ===========

The corners are those of the kit's Liberty that sign-off uses (typical at
25 C, slow at 125 C, fast at -40 C). The core ring on TopMetal1 and TopMetal2
is fed from the ten core supply pads.

==================== ============ ===================================== ==================================
Figure               Value        Condition                             Run
==================== ============ ===================================== ==================================
power                54.9 mW      workload run, typical corner          ``runs/signoff-release.rst``
static IR drop, VDD  0.17%        at that power, fed at the pads,       ``runs/signoff-release.rst``
                                  limit 3% (36 mV)
static IR drop, VSS  0.18%        as for VDD                            ``runs/signoff-release.rst``
==================== ============ ===================================== ==================================

The power figure rests on the activity of the testbench's workload run,
simulated on the routed netlist, and is computed with the extracted parasitics
in the func mode. All eight ports are loaded and ready with pacing off, and the run
measured 11.783 Mcells/s (``runs/signoff.csv``). ``core_clk`` runs at 9.43 ns,
and the outputs drive the board loads of the constraints. The record gives
the total only, with no split between the core and I/O supplies.


Timing at the pads
------------------

Clocks
~~~~~~

``core_clk``, ``arr_clk`` and ``spi_sclk`` are asynchronous to each other.
Cells and nets are derated by 5% for on-chip variation.

============ ============== ============================ ==========================
Clock        Pin            Period                       Uncertainty, setup / hold
============ ============== ============================ ==========================
core_clk     ``core_clk``   9.43 ns, 40 ns in test modes 0.283 / 0.05 ns, in test
                                                         modes 1.2 / 0.05 ns
arr_clk      ``arr_clk``    10.0 ns                      0.3 / 0.05 ns
dep_clk      ``dep_clk``    10.0 ns, ``arr_clk``         0.3 / 0.05 ns
                            inverted
spi_sclk     ``spi_sclk``   50.0 ns                      1.5 / 0.05 ns
============ ============== ============================ ==========================

Port budgets
~~~~~~~~~~~~

The constraints and the sign-off port budgets hold the pins to the figures
below in the func and bist modes. Delays are given against the clock at its
pin, and the analysis drives every input from a ``sg13g2_buf_4`` in place of
the board's driver.

============================ ====================== ============================== ==========================================
Pins                         Reference              Constraint                     At the pads
============================ ====================== ============================== ==========================================
``arr_data``, ``arr_frame``  rising ``arr_clk``     input delay 1.5 to 7.0 ns      valid from 3.0 ns before to 1.5 ns after
                                                                                   the edge
``dep_data``, ``dep_frame``  rising ``dep_clk``     output delay -1.5 to 3.0 ns,   valid 3.0 ns before and 1.5 ns after the
                                                    10 pF                          edge
``dep_clk``                  ``arr_clk``            generated clock, 10 pF         rises in the middle of each word
``arr_hold``                 rising ``arr_clk``     output delay -1.0 to 2.0 ns,   changes after the edge, with no setup or
                                                    2 pF                           hold requirement
``irq``                      ``core_clk``           output delay 0 ns, 2 pF        a level, with no setup or hold
                                                                                   requirement
``spi_mosi``                 rising ``spi_sclk``    input delay 10 to 40 ns        valid from 10 ns before to 10 ns after
                                                                                   the edge
``spi_cs_n``                 falling ``spi_sclk``   input delay 0 to 15 ns         changes only while ``spi_sclk`` is low,
                                                                                   and is high for at least 100 ns between
                                                                                   frames
``spi_miso``                 rising ``spi_sclk``    output delay -2.0 to 10.0 ns,  valid from 0 to 15 ns after each falling
                                                    2 pF                           edge
``port_ready``, ``rst_n``    none                   one core period (9.43 ns, or   asynchronous, synchronized on chip
                                                    8.33 ns in the 120 MHz grade)
                                                    from the pad, no hold check
``scan_in``                  none                   one core period from the pad,  not driven in operation
                                                    no hold check
``scan_out``                 ``core_clk``           output delay 0 ns, 2 pF        not read in operation
``test_mode``, ``scan_en``   none                   held at 0                      held low
============================ ====================== ============================== ==========================================

In the shift and capture modes ``core_clk`` runs at 40 ns and clocks every
register. The tester changes ``arr_data``, ``arr_frame``, ``spi_cs_n``,
``spi_mosi``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` 5 to 10 ns
after the scan clock edge, and strobes every output 10 ns before the next
edge (output delay 0 to 10 ns, with the loads above). ``port_ready`` keeps its
bound of one mission core period. In test mode ``rst_n`` bypasses the reset
synchronizers.

From release 1.2, ``irq`` is gated by ``rst_n`` in front of its pad, so it
falls as soon as ``rst_n`` falls, with or without ``core_clk``. In releases
1.0 and 1.1 it falls at the second ``core_clk`` edge after ``rst_n`` falls. The
path from ``rst_n`` to ``irq`` runs from pin to pin without a clock, and is
bounded by one core period: 9.43 ns in release 1.2 (the bound of ``rst_n``)
and 8.33 ns in the 120 MHz grade, whose constraints name the path. At the
slow corner it takes 7.13 ns in release 1.2 and 6.23 ns in the grade, pads
included (final databases with the hand-off parasitics). Software
tells the releases apart by the version in ``ID`` (interface specification,
ID).

Signed-off figures
~~~~~~~~~~~~~~~~~~

The release sign-off run timed all four modes at the slow, typical and fast
corners and ended in SIGNOFF PASS. Its worst slacks cover the whole chip, port
paths included. The margin of each bus at the pads is given below, under
Margins at the pads.

============================== ========================================================= ==========================
Figure                         Value                                                     Run
============================== ========================================================= ==========================
worst setup slack              +0.983 ns                                                 ``runs/signoff-release.rst``
worst hold slack               +0.043 ns                                                 ``runs/signoff-release.rst``
max delay bound                9.43 ns on asynchronous inputs and crossings              ``runs/signoff.csv``
slack                          84 of 84 items pass (setup, hold, recovery, removal and   ``runs/signoff-release.rst``
                               pulse width)
clocks                         32 of 32 items pass                                       ``runs/signoff-release.rst``
electrical                     37 of 37 items pass                                       ``runs/signoff-release.rst``
crossings                      14 of 14 items pass                                       ``runs/signoff-release.rst``
============================== ========================================================= ==========================

Margins at the pads
~~~~~~~~~~~~~~~~~~~

The table gives the worst setup and hold slack of each bus in the func mode,
with the pin that sets it. The released layout was timed with sign-off's
extracted parasitics, one corner at a time, and every figure agrees with
sign-off's own slack for that port (``runs/pad-margins.rst``, made by ``make
pad-margins``). For the departure bus the table also gives the time for which
the data is valid at the pads before and after each rising edge of
``dep_clk``. It is the slack added to the 3.0 ns and 1.5 ns of the port
budget, so the derates apply and the clock uncertainty is still held back.

============= ====== ============================ ============================ ============ ===========
Bus           Corner Setup slack                  Hold slack                   Valid before Valid after
============= ====== ============================ ============================ ============ ===========
departure bus slow   +1.041 ns (``dep_frame``)    +2.475 ns (``dep_data[12]``) 4.04 ns      3.98 ns
departure bus fast   +1.443 ns (``dep_frame``)    +2.757 ns (``dep_data[1]``)  4.44 ns      4.26 ns
arrival bus   slow   +2.045 ns (``arr_data[15]``) +0.732 ns (``arr_data[1]``)
arrival bus   fast   +2.442 ns (``arr_data[15]``) +1.164 ns (``arr_data[1]``)
``spi_miso``  slow   +6.310 ns                    +28.928 ns
``spi_miso``  fast   +10.641 ns                   +25.144 ns
``arr_hold``  slow   +1.480 ns                    +4.395 ns
``arr_hold``  fast   +5.198 ns                    +0.931 ns
============= ====== ============================ ============================ ============ ===========

Read the other way, the arrival bus needs valid data at the pads from 0.96 ns
before to 0.77 ns after the rising edge of ``arr_clk`` at the slow corner, and
from 0.56 ns before to 0.34 ns after it at the fast corner, with the same
uncertainty held back.


Start-up and reset
------------------

A start-up from power-on runs as follows.

1. ``test_mode`` and ``scan_en`` are held low, and ``core_clk`` and
   ``arr_clk`` run. ``core_clk`` must run while ``rst_n`` is low, because the
   core domain asserts its reset on a ``core_clk`` edge.
2. ``rst_n`` is held low for at least 320 ns. Meanwhile ``arr_hold`` is high,
   the departure bus is idle with its frame low, and SPI frames are ignored.
3. ``rst_n`` rises while no SPI frame is under way. The engine sweeps its
   tables in 128 slots (1,152 core cycles, 10.9 us) and then sends a grant
   reset descriptor that starts epoch 1.
4. The cell-memory chip answers with a marker of that epoch. ``arr_hold``
   falls 34 ``arr_clk`` cycles after the last word of the grant reset has left
   the bus, so the cell-memory chip first sees it low at the 36th rising edge
   of ``arr_clk`` after the edge that launched that word, and that marker is
   the first descriptor that Nelson-QM receives.
   The marker sets ``IRQ_STATUS.engine_running``, and the engine queues
   arrivals from then on. With no cells queued, each slot sends a grant-only
   descriptor until ``POOL_SIZE`` buffers (64 after reset) are outstanding.
5. The host loads the tables over SPI, and the first frame that starts after
   ``rst_n`` rises is served. The SRAM tables hold no defined value after
   power-up. A BIST (``BIST_CONTROL.start``) clears every word in 10,277 core
   cycles (``runs/signoff.csv``), and is followed by a sweep and a grant reset
   like any hold. Connections are then written with ``CONTROL.engine_hold``
   set, because the port of a connection can only be changed while the engine
   is held. The port registers (``PACE_INTERVAL`` is 19,207 for OC-12), the
   thresholds and ``POOL_SIZE`` are written as needed.
6. ``CONTROL.engine_hold`` is cleared. The engine sweeps again and sends a
   grant reset with the next epoch, which the cell-memory chip answers with a
   marker as in step 4.
7. Each line interface raises its ``port_ready`` when it can take cells.

In operation, ``CONTROL.engine_hold``, ``CONTROL.interface_hold`` and a BIST
start each hold the engine and flush both FIFOs. When the last hold ends, the
engine sweeps and sends a grant reset as in steps 3 and 4, and the cells that
were queued are lost. A pin reset does the same and also returns every
register to its reset value. What each reset clears and what survives is
given in the Nelson-QM interface, section Resets.


Departure pad load
------------------

Each pad of the departure bus and ``dep_clk`` drives a 10 pF board load. That
is above the ``max_capacitance`` of the ``sg13g2_IOPadOut30mA`` pad pin at
every corner, but inside the range of its delay and transition tables, which
run from 2 to 30 pF of load and from 0.02 to 2.5 ns of input transition. The
delays are therefore read from the tables and not extrapolated. The Nelson-QM
plan (Timing budgets, Departure bus) gives 4.11 ns rising and 3.91 ns falling
into 10 pF at the slow corner. The 2 pF on the other outputs is inside the
limit of ``sg13g2_IOPadOut16mA`` at every corner.

=============================== ========================== ==========================
Corner (kit's pad Liberty)      ``sg13g2_IOPadOut30mA``    ``sg13g2_IOPadOut16mA``
=============================== ========================== ==========================
slow, 1.08 V, 3.0 V, 125 C      2.63 pF                    2.10 pF
typical, 1.2 V, 3.3 V, 25 C     4.53 pF                    4.21 pF
fast, 1.32 V, 3.6 V, -40 C      9.69 pF                    6.50 pF
=============================== ========================== ==========================

Sign-off lists the 18 pad pins (``u_pad_dep_data_*/pad``,
``u_pad_dep_frame/pad`` and ``u_pad_dep_clk/pad``) under
``[[timing.macro_pin]]`` in ``signoff/nelson_qm.toml``, with the 10 pF board
load as the written reason. Its electrical check then holds them to the range
of their tables instead of the capacitance limit, and the release sign-off
run passed them on that basis (``runs/signoff-release.rst``).


Process monitor keep-out
------------------------

The northeast corner of the core is kept free for a process monitor. It is a
square of 250 x 250 um that touches the core's north and east edges. The
macro placement script sets a placement blockage and routing blockages on
Metal1 to Metal5 over it, and the rows are cut there. The coordinates below
are die coordinates with the origin at the die's southwest corner, as in the
placed and final DEF.

============== ==================== ====================
Edge           Keep-out (um)        Core (um)
============== ==================== ====================
west           x = 1615.28          x = 415.2
east           x = 1865.28          x = 1865.28
south          y = 1617.32          y = 415.8
north          y = 1867.32          y = 1867.32
============== ==================== ====================

No cell and no signal wire on Metal1 to Metal5 lies over the keep-out. The
floorplan check of the routed DEF of the layout of commit f370e4e finds no
instance, row or signal wire segment in it. The metal fill of Metal1 to Metal5
keeps 0.42 um from its edge, and the Activ and GatPoly fill 1.2 um, so those
layers are free over it in the GDS. In release 1.0 the kit's TopMetal1 and
TopMetal2 fill covers part of it (15,294 and 14,950 um2). From release 1.1 that
fill is removed within 3.0 um of the keep-out (the TopMetal fill rules'
spacing to metal), and the GDS step checks that no fill shape of any layer
lies in it (``runs/fill-topmetal-keepout.rst``). Note that the NWell of the fill cells in the rows beside its west
edge reaches 0.16 um into it.

The core grid's TopMetal1 stripes (vertical) and TopMetal2 stripes
(horizontal) pass over the keep-out, and the monitor can connect to them.
They are 4.0 um wide at a pitch of 75.6 um for each net, with VDD and VSS
alternating 37.8 um apart, and a TopVia2 array joins the two layers where
stripes of one net cross. The VDD stripes on TopMetal2 end at the last VDD
stripe on TopMetal1, at x = 1829.4 um.

The two tables below are generated by ``scripts/keepout_supplies.py`` from the
final DEF of the layout of commit f370e4e, the layout of release 1.0. Run on a later final DEF, the script gives the tables of that
layout, and it fails if a supply shape on Metal1 to Metal5 lies over the
keep-out.

.. generated by scripts/keepout_supplies.py from nelson_qm.final.def, keep-out x 1615.28 to 1865.28 um, y 1617.32 to 1867.32 um

========= === ================ ========== =========================================
Layer     Net Centre line (um) Width (um) Over the keep-out (um)
========= === ================ ========== =========================================
TopMetal1 VDD x = 1676.2       4.0        x 1674.2 to 1678.2, y 1617.32 to 1867.32
TopMetal1 VDD x = 1751.8       4.0        x 1749.8 to 1753.8, y 1617.32 to 1867.32
TopMetal1 VDD x = 1827.4       4.0        x 1825.4 to 1829.4, y 1617.32 to 1867.32
TopMetal1 VSS x = 1638.4       4.0        x 1636.4 to 1640.4, y 1617.32 to 1867.32
TopMetal1 VSS x = 1714.0       4.0        x 1712.0 to 1716.0, y 1617.32 to 1867.32
TopMetal1 VSS x = 1789.6       4.0        x 1787.6 to 1791.6, y 1617.32 to 1867.32
TopMetal1 VSS x = 1865.2       4.0        x 1863.2 to 1865.28, y 1617.32 to 1867.32
TopMetal2 VDD y = 1676.8       4.0        x 1615.28 to 1829.4, y 1674.8 to 1678.8
TopMetal2 VDD y = 1752.4       4.0        x 1615.28 to 1829.4, y 1750.4 to 1754.4
TopMetal2 VDD y = 1828.0       4.0        x 1615.28 to 1829.4, y 1826.0 to 1830.0
TopMetal2 VSS y = 1639.0       4.0        x 1615.28 to 1865.28, y 1637.0 to 1641.0
TopMetal2 VSS y = 1714.6       4.0        x 1615.28 to 1865.28, y 1712.6 to 1716.6
TopMetal2 VSS y = 1790.2       4.0        x 1615.28 to 1865.28, y 1788.2 to 1792.2
TopMetal2 VSS y = 1865.8       4.0        x 1615.28 to 1865.28, y 1863.8 to 1867.32
========= === ================ ========== =========================================

========= === ======================== ===== ============================== ==============================
Cut layer Net Via                      Count Centres, x (um)                Centres, y (um)
========= === ======================== ===== ============================== ==============================
TopVia2   VDD 2 x 2 cuts, 4.0 x 4.0 um 9     1676.2, 1751.8, 1827.4         1676.8, 1752.4, 1828.0
TopVia2   VSS 2 x 2 cuts, 4.0 x 4.0 um 16    1638.4, 1714.0, 1789.6, 1865.2 1639.0, 1714.6, 1790.2, 1865.8
========= === ======================== ===== ============================== ==============================


120 MHz grade
-------------

The 120 MHz grade (release 1.3) drops into the same package, board and
footprint: its outline, pads, pad order and pins are those of release 1.2,
and every interface budget above holds for it unchanged. The board supplies
``core_clk`` at 120 MHz (8.33 ns, uncertainty 0.25 ns setup and 0.05 ns hold).
``port_ready``, ``rst_n`` and ``scan_in`` are bounded by 8.33 ns from the pad
in operation, and the engine moves up to 13.34 million cells a second each
way, which the 100 MHz descriptor buses carry (six words, 60 ns a cell).

Software reads ``ID`` 0x4E514D13 and then programs the grade's values:
``PACE_INTERVAL`` 21,743 for the OC-12 rate, and ``LINK_CELLS`` from
``LINK_RATE * AVG_INTERVAL * 9 / 120e6``. ``AVG_INTERVAL`` resets to 13,339
slots, 1.0 ms as in release 1.2 (interface specification, ID).

============================== ====================== ==========================
Figure (grade's sign-off run)  Value                  Run
============================== ====================== ==========================
worst setup slack              +0.322 ns              ``runs/runs.csv``
worst hold slack               +0.068 ns              ``runs/runs.csv``
max delay bound                8.33 ns                ``runs/signoff.csv``
power on the workload run      58.43 mW               ``runs/grade-120-closure.rst``
IR drop                        0.21%                  ``runs/signoff-release-1.3.rst``
============================== ====================== ==========================

The pad margins of the section above were measured on release 1.0's layout
and were not measured again on the grade's. Its port paths are part of the
grade's slack figures, which pass in every mode and corner.


Low-power respin
----------------

The low-power respin (release 1.4) drops into the same package, board and
footprint as release 1.2: its outline, pads, pad order and pins are release
1.2's, its clocks and every interface budget above hold unchanged, and its
registers and their behaviour are release 1.2's. Software tells it apart by
``ID`` 0x4E514D23 and programs it as release 1.2.

On the workload's steady traffic (one arrival and one departure in every
slot on all eight ports, typical corner) the chip draws 56.90 mW, 45.47 mW of
it in the pads, against 76.78 mW for release 1.2, whose pads draw the same.
Most of the pads' share is the departure bus and its clock driving their
10 pF board loads.

============================== ====================== ==========================
Figure (respin's sign-off run) Value                  Run
============================== ====================== ==========================
worst setup slack              +0.355 ns (shift)      ``runs/runs.csv``
worst hold slack               +0.059 ns              ``runs/runs.csv``
power, steady traffic          56.90 mW               ``runs/lp-power.rst``
core power, steady traffic     11.43 mW               ``runs/lp-power.rst``
IR drop                        0.085%                 the sign-off run above
============================== ====================== ==========================

The pad margins of the section above were measured on release 1.0's layout
and were not measured again on the respin's. Its port paths are part of its
slack figures, which pass in every mode and corner.



One die for both clocks
-----------------------

The die of release 1.5 drops into the same package, board and footprint as
release 1.2: its outline, pads, pad order and pins are release 1.2's, and
every interface budget above holds for it unchanged. The board supplies
``core_clk`` at 106 MHz (9.43 ns) or at 120 MHz (8.33 ns). At 120 MHz the
uncertainty is 0.25 ns for setup, and ``port_ready``, ``rst_n`` and
``scan_in`` are bounded by 8.33 ns from the pad in operation, as in the
120 MHz grade.

Software reads ``ID`` 0x4E514D24, waits until bit 31 of ``CORE_CLOCK`` is
set (about 20.5 us after a pin reset), and takes the clock from its count
(interface specification, Core clock). At 120 MHz it writes ``AVG_INTERVAL``
13,339, ``PACE_INTERVAL`` 21,743 for the OC-12 rate and ``LINK_CELLS`` from
``LINK_RATE * AVG_INTERVAL * 9 / 120e6``. At 106 MHz the values are those of
release 1.2, and ``AVG_INTERVAL`` may keep its reset value. Software that
takes the clock from bit 4 of the version, as the 120 MHz grade allowed, must
not run on this die: at 120 MHz it would program the 106 MHz values, and the
ports would be paced 13% above the OC-12 rate.

``scan_out[3:0]`` are held low outside test mode by a gate in front of each
pad, so they no longer follow the chains' last flops in operation.

The margins at the pads of the die's final layout (``make pad-margins
RESPIN=die DIE_CLOCK=106|120`` on the parasitics of the ``--record`` sign-off
runs of d821519) are the same at both core clocks, since every bus is timed
on its own clock:

============= ====== ============================ ============================ ============ ===========
Bus           Corner Setup slack                  Hold slack                   Valid before Valid after
============= ====== ============================ ============================ ============ ===========
departure bus slow   +1.158 ns (``dep_data[3]``)  +2.267 ns (``dep_data[13]``) 4.16 ns      3.77 ns
departure bus fast   +1.450 ns (``dep_data[3]``)  +2.704 ns (``dep_data[13]``) 4.45 ns      4.20 ns
arrival bus   slow   +1.898 ns (``arr_data[0]``)  +0.798 ns (``arr_data[6]``)
arrival bus   fast   +2.374 ns (``arr_data[0]``)  +1.212 ns (``arr_data[11]``)
``spi_miso``  slow   +6.925 ns                    +28.500 ns
``spi_miso``  fast   +10.873 ns                   +24.974 ns
``arr_hold``  slow   +1.288 ns                    +4.502 ns
``arr_hold``  fast   +5.090 ns                    +0.998 ns
============= ====== ============================ ============================ ============ ===========
