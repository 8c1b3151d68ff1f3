Placement with the SPI chip-select budget from the falling edge
===============================================================

The first placement with the sign-off budgets of the SPI port (commit 5c503c9)
read a worst path of -18.65 ns. It was the recovery check of the falling-edge
``spi_miso`` flop against ``spi_cs_n``, which clears the frame logic: timed
like ``spi_mosi`` from the rising edge with 40 ns of input delay, the release
of the clear landed 15 ns after the falling edge that it must precede.

``spi_cs_n`` changes only while ``spi_sclk`` is low, so its budget now counts
from the falling edge (``-clock_fall``, 0 to 15 ns), and the interface
specification says so. The run below is the design at commit 68b1ccc, placed
with ``make place place-timing`` on 4 threads.

============================= =============== ===============
Path group (slow corner)      Before          After
============================= =============== ===============
spi_sclk setup and recovery   -18.65 ns       +6.40 ns
core_clk setup                +0.89 ns        +0.96 ns
arr_clk setup                 +1.10 ns        +1.10 ns
dep_clk setup, ideal clocks   -3.34 ns        -3.33 ns
dep_clk setup, propagated     not reported    +0.58 ns
dep_clk hold, propagated      not reported    +2.16 ns
core_clk hold (fast corner)   -0.20 ns        -0.09 ns
============================= =============== ===============

The departure bus reads -3.33 ns with ideal clocks only because ``dep_clk`` is
generated on its own output port and misses the 4 ns of pads and inverter that
the data path carries. The report now also times it with ``arr_clk`` and
``dep_clk`` propagated over the unbuffered clock net, which both sides share::

   6.786    6.786   clock network delay (propagated)
   4.353   12.831 ^ u_pad_dep_data_15/pad (sg13g2_IOPadOut30mA)
  11.377   16.377   clock network delay (propagated)
            0.583   slack (MET)

The core hold misses are all at SRAM inputs and are left to the repair after
the clock tree. Not checked in this run: clock tree, routing, the shift and
capture modes (placement is timed in ``func`` only).
