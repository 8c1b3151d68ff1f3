First placement of the design
=============================

The design at commit f2961c8, with the synthesized netlist of that commit
(25,686 standard cells, ``DESC_FIFO_DEPTH`` = 16), was placed with
``make place place-timing check-floorplan ci-place``. The flow from the netlist
to detailed placement took 80 s on 4 threads. Clocks are ideal, since no tree
has been built.

Results
-------

======================================== ==================================
Figure                                   Value
======================================== ==================================
cells after detailed placement           29,611
standard-cell area                       583,462 um2
free area (core less macros, halos,      1,177,453 um2
keep-out)
utilization against the 53% target      49.6%
global placement overflow                0.0996
wire length (HPWL)                       1.62 m
scan flops                               5,907 of 5,907 flops
check-floorplan                          pass
======================================== ==================================

A clean clone of the repository rebuilt synthesis and placement to the same
29,611 cells and 49.6%. A trial global route of the placed design, without a
clock tree and with the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and
0.15 (Metal4, Metal5), used 12% of the tracks and left one overflowing gcell
edge on Metal4 in the central band.

The placed netlist (``make placed-netlist``), with its scan flops, ties and
repair buffers, was proved equal to the RTL with ``scan_en`` held at 0 and the
scan outputs removed::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The floorplan stage added 3,033 ``sg13g2_tiehi`` cells, one for each flop
without a reset, whose ``RESET_B`` pin is tied high. They make up most of the
growth from the netlist's count.

Timing at placement, setup at the slow corner and hold at the fast corner:

==================== ============ ================================================
Path group           Worst slack  Worst endpoint
==================== ============ ================================================
core_clk setup       0.91 ns      ``u_core/u_rm/dout[14]`` from ``u_rm`` A_DOUT
arr_clk setup        1.10 ns      ``u_core/u_arr_rx/data_in[0]`` from the pad
spi_sclk setup       8.47 ns      ``spi_miso``
dep_clk setup        -3.33 ns     ``dep_data[0]`` (see below)
core_clk hold        -0.09 ns     ``u_core/u_conn/u_mem/A_DIN[41]``
==================== ============ ================================================

TNS at the slow corner is -53.60 ns, all of it on the departure ports. The
worst core path is the SRAM read, as the plan expects::

   7.621    7.621 ^ u_core/u_rm/u_mem/A_DOUT[14] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
   0.158    7.779 ^ _28039_/Y (sg13g2_nor2b_2)
   0.121    7.901 ^ _28040_/X (sg13g2_a21o_1)
           -0.334    8.813   library setup time
                     0.913   slack (MET)

The departure figure is not a fault of the placement. ``dep_clk`` is a
generated clock on its own output port, so with ideal clocks its edge arrives
without the 4.4 ns of the output pad that the data path carries. With the
clocks propagated through the still unbuffered clock nets, the same path
meets with 1.08 ns (clock network delay 12.0 ns against a data arrival of
12.9 ns), close to the 1.5 ns that the plan expects once the tree is built.
The hold misses into the SRAM inputs are left to the repair after the tree.

Timing-driven placement
-----------------------

The same netlist was placed with and without timing-driven global placement.

===================== ================ ===============
Figure                Not timing-driven Timing-driven
===================== ================ ===============
core_clk setup slack  0.26 ns          0.91 ns
TNS                   -60.46 ns        -53.60 ns
HPWL                  1.70 m           1.62 m
utilization           50.2%            49.6%
===================== ================ ===============

The flow places timing-driven (``GPL_TIMING_DRIVEN = 1``). The scan flops are
swapped by the project's own script, so the placer's scan restriction on this
kit does not apply.

Open points
-----------

``make ci-place`` first failed on ten endpoints that ``check_setup`` called
unconstrained: the port-ready synchronizers' first stages, the first stage of
the core reset synchronizer and the ``dep_clk`` output port. The first nine
are bounded by the ``set_max_delay`` from ``port_ready`` and ``rst_n`` (8.02 ns
of slack on ``port_ready[0]``), which ``check_setup`` does not count, and
``dep_clk`` carries the generated clock. The check now looks each listed
endpoint up again and passes, and ``make ci-place-broken`` still shows it
failing on an output whose delay was removed. No constraint matched nothing
in the flow's logs.

``make early`` fails because the sign-off configuration loads no Liberty view
of the pad cells, so no clock reaches a register (``fail views: ...
sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadOut30mA``). A scratch copy of
the configuration with the kit's I/O Liberty as ``extra_lib`` of each corner
passed ``constrained`` (33 of 33) and ``exceptions`` (3 of 3) on the placed
DEF, and failed ``sdc`` only on port budgets that the limits do not give.

After the SPI budgets of commit 5c503c9, the placed design at commit 64626e3
(29,587 cells, 49.6%) keeps 0.89 ns of core_clk setup slack, but its worst
path is now a recovery check. ``spi_cs_n`` has an input delay of 40 ns after
the rising ``spi_sclk`` edge, and it clears the falling-edge ``spi_miso`` flop,
whose recovery is checked at the falling edge 25 ns into the cycle::

  40.00   40.00 v input external delay
  41.94   data arrival time
  23.29   data required time
 -18.65   slack (VIOLATED)

No placement can meet this. The constraint or the exception for this clear
has to follow the SPI frame, in which chip select rises only after the last
falling edge.

Utilization is 3.4 points under the target before the clock tree, hold
buffers and timing repair, which the closing notes put at 15 to 20% of area
on this kit. At 10% growth the routed design would read about 54.5%, so the
core of 1.45 mm stands until the routed figure is known. The clock tree,
detailed routing, scan stitching and IR drop were not run.
