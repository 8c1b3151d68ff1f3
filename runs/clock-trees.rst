Clock trees
===========

The layout clocks 5,919 flops, two lockup latches, 32 clock gates and the 14 clock pins of the seven SRAMs
(``A_CLK`` and ``A_BIST_CLK``) from three pads: ``core_clk`` on the north edge, ``arr_clk`` on the west edge and
``spi_sclk`` on the south edge. The ``arr_clk`` and ``spi_sclk`` trees start at the test clock muxes, which hand
them ``core_clk`` in shift and capture, and ``dep_clk`` leaves the ``arr_clk`` tree through ``u_dep_clk_inv``.
Each descriptor FIFO has 16 clock gates (``sg13g2_slgcp_1``), one for each entry of 62 registers (arrival FIFO)
or 66 registers (departure FIFO).

Both trees below were built on one placed database, that of the flow at commit eba5ab8 with the RTL of 1d24ce2,
in the flow folder ``build/flow_clock``. The clock tree, its repair and global route ran with ``make cts
global-route``, with the placement stages held back by ``make -o`` because the pad ring has changed since. The
tree figures come from ``make clock-report`` (``flow/clock_report.tcl``), which reads latency from the outer pin
of each clock pad. Timing at global route comes from the commands of ``flow/stage_timing.tcl`` with the
global-route estimate in place of extraction, one corner and one mode a session. ``bist`` reads the ``func``
constraints and was not timed apart there.

Cause
-----

The tree builder traces ``core_clk`` through both test clock muxes and builds one tree of 5,937 sinks. With the
former settings its log read::

   [INFO CTS-0018]     Created 3004 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 35.
   [INFO CTS-0100]  Leaf buffers 2053
   [INFO CTS-0901]  Latency 2535.3 - 3340.8 ps, skew 805.6 ps, largest slew at a register 85.7 ps, wire 212332 um

Four things made it large and deep.

- Leaves. With clusters of 60 um and the builder's slew aim of 84 ps, 2,053 leaf cells drove 2.9 sinks on
  average, most of them ``sg13g2_inv_2`` or ``sg13g2_buf_2``. The registers of a FIFO entry are placed by bit
  across the whole FIFO (about 500 by 300 um), so a 60 um cluster catches two to four registers of one gate.
- Clock gates. Placement leaves the 16 gates of each FIFO in a row beside the write-address logic, at one edge
  of their registers (the departure gates at x = 1,350 um, the centre of their registers at x = 1,600 um). Eight
  cells followed each gate in series, the gates saw the clock 0.84 ns before the registers, and the rest of the
  tree was padded to match by chains of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` standing at one spot (355 cells
  with one load).
- Test clock muxes. The ``arr_clk`` tree hangs below its mux, which stood near the west pads (571, 975 um), and
  spans the die from the arrival FIFO in the west to the departure registers and the ``dep_clk`` inverter at the
  east edge. In shift and capture the core tree must reach the mux early enough for the whole of that tree, so the
  builder ran the trunk from the north pad to the mux first, then to the centre, and delayed every other branch
  to the depth of the ``arr_clk`` tree.
- Inverters. 1,704 of the 3,004 cells were inverters, and a delay chain of inverter pairs takes twice the cells
  of one of buffers.

The SRAM clock pins came out 0.17 ns ahead of the registers, which helps the worst core path, the read of the
``u_rm`` SRAM into ``dout`` (+0.906 ns at global route). ``dep_clk`` is balanced with the departure registers as a
sink of the ``arr_clk`` tree, so the departure bus (+0.93 ns) and the strobe of ``dep_clk`` in shift and capture
(+0.833 ns, the worst test-mode path) follow the depth of that tree. The builder did not keep the buffer distance of
150 um (CTS-0945, the rows lie too far apart).

Plan
----

The kit's clock buffers are bound by the fanout limit of 8 alone. Their Liberty allows 0.3 pF (``sg13g2_buf_1``)
to 4.8 pF (``sg13g2_buf_16``) and a transition of 2.5 ns, and a flop's clock pin takes 2.7 fF, so eight flops and
160 um of wire suit ``sg13g2_buf_4`` or ``sg13g2_buf_8``. The rebuilt tree is planned as follows.

- The clock hook (``flow/cts.tcl``) places each clock gate at the centre of its registers, and each test clock
  mux at the centre of the registers that it clocks, counting those behind its gates, then legalizes. The gates
  move about 300 um, the ``arr_clk`` mux 210 um and the ``spi_sclk`` mux 450 um. The hook also keeps the seven
  reset bypass muxes as they are.
- Leaves of up to 8 sinks within 160 um, so that the registers of one gate fill their leaves.
- Buffers alone, ``sg13g2_buf_2`` to ``sg13g2_buf_16``, without inverters and without ``sg13g2_buf_1``.
- No buffer distance.
- ``-max_skew 0.3``. The builder keeps 0.2 ns of it for routing, and the limit holds the trees behind the test
  clock muxes to the core tree.
- The builder's own non-default rule on the upper half of the levels is left as it is.

Each step was judged at the tree and at global route on the same placed database. The worst setup slack also
moves with the repair after the tree, which takes out buffers wherever slack allows.

========================================== ======= =============== ============== =============
Tree (global route, ``func``, slow corner) Cells   core_clk mean   Worst setup    Hold buffers
========================================== ======= =============== ============== =============
former settings                            3,004   2.68 ns         +0.906 ns      307
gates placed                               2,965   2.54 ns         +0.837 ns      265
and buffers alone, 100 um, no distance     1,550   1.86 ns         +0.813 ns      144
and 160 um                                 1,245   1.92 ns         +0.914 ns      154
and muxes placed                           1,269   1.90 ns         +0.924 ns      134
and ``-max_skew 0.3`` (kept)               1,250   1.91 ns         +0.963 ns      169
the same without placing the muxes         1,254   1.96 ns         +0.876 ns      145
``-max_skew 0.1`` instead of 0.3           1,335   1.92 ns         +0.818 ns      169
muxes placed, no ``sg13g2_buf_2``          1,229   1.83 ns         +0.879 ns      112
========================================== ======= =============== ============== =============

A limit of 0.1 ns brings the SRAM clock pins level with the registers and costs the ``u_rm`` read path. Leaving
out ``sg13g2_buf_2`` saved power but left the scan branch of a departure register unbuffered (+0.879 ns). Two more
ideas were dropped at the tree. With ``-useful_skew 0.3`` the builder found nothing to gain (CTS-0911) and built
the same tree. A buffer placed ahead of the ``dep_clk`` inverter to delay the forwarded clock was balanced away,
since the builder times through it. A slew aim of 60 ps raised the clock power by 28% at the tree.

Results
-------

Global route, from ``make clock-report`` and the flow's logs:

============================================== ====================== ======================
Figure                                         Former tree            Rebuilt tree
============================================== ====================== ======================
cells of the trees (buffers + inverters)       3,004 (1,300 + 1,704)  1,250 (1,249 + 1)
leaf cells, sinks per leaf                     2,053, 2.9             987, 6.0
levels to the ``core_clk`` registers           23 to 27               9 to 12
tree wire (builder's estimate)                 212 mm                 189 mm
``core_clk`` latency, slow                     2.55 to 2.77 ns        1.84 to 2.00 ns
``arr_clk`` latency (mean), slow               2.19 ns                1.74 ns
register skew, slow: core, arr, spi            0.217, 0.313, 0.286 ns 0.160, 0.184, 0.061 ns
register skew, fast: core, arr, spi            0.093, 0.114, 0.124 ns 0.102, 0.069, 0.024 ns
register skew in shift, slow and fast          0.355, 0.164 ns        0.212, 0.106 ns
clock gates against the registers, slow        -0.84 ns               -0.72 ns
SRAM clock pins against the registers, slow    -0.17 ns               -0.07 ns
``dep_clk`` at its pad against the registers   +0.76 ns               +0.73 ns
hold buffers (tree stage + global route)       92 + 215 = 307         65 + 104 = 169
clock power, ``func``, slow                    6.08 mW (10.9%)        6.01 mW (10.8%)
clock power, ``func``, fast                    9.82 mW (10.5%)        9.71 mW (10.4%)
global route overflow                          2 gcell edges          2 gcell edges
============================================== ====================== ======================

The register skew counts the flops and latches on the rising edge of each clock. The one flop on the falling edge
(``u_spi/miso``) gets its edge through its own inverter and the pad's slower falling edge, and stands 0.64 ns
(former) and 0.66 ns (rebuilt) after the other SPI registers. The clock power is ``report_power``'s clock group
with no switching activity read, so the inputs toggle at the tool's default of 0.1 a clock period and the logic
passes that on. The pads take 59% of the total because of the board loads, and without them the clock takes 26.3%
and 26.1%.

========================= ======== ============= ============= ============= =============
Timing at global route    Corner   Setup former  Setup rebuilt Hold former   Hold rebuilt
========================= ======== ============= ============= ============= =============
``func``                  slow     +0.906        +0.963        +0.266        +0.272
``func``                  fast     +1.372        +1.386        +0.100        +0.100
``shift`` and ``capture`` slow     +0.833        +1.521        +0.266        +0.272
``shift`` and ``capture`` fast     +5.314        +5.607        +0.100        +0.100
========================= ======== ============= ============= ============= =============

After the rebuild the worst paths are the departure bus (``dep_data[3]``, +0.96 ns slow and +1.39 ns fast) and
the ``u_rm`` read (+0.97 ns) in ``func``, and the ``dep_clk`` strobe (+1.52 ns) in the test modes. The flow's own
report at global route reads +0.96 ns setup and +0.10 ns hold, against +0.91 and +0.10 ns.

The rebuilt layout was routed once (``make route``), and sign-off's ``slack`` and ``clocks`` checks read both
routed DEFs (``--only slack,clocks``, with a copy of the sign-off configuration that names each DEF). Both pass,
84 of 84 and 32 of 32 items.

============================== ====================== ======================
Sign-off, routed               Former tree            Rebuilt tree
============================== ====================== ======================
setup, ``func``, slow and fast +0.892, +1.482 ns      +0.957, +1.475 ns
setup, ``shift`` and capture   +0.696 ns              +1.478 ns
hold, fast corner              +0.057 ns              +0.051 ns
clock latency                  2.85 ns                2.12 ns
clock skew                     0.655 ns               0.719 ns
port skew (``u_spi/miso``)     0.547 ns               0.580 ns
clock slew, typical            55 ps                  63 ps
router markers, vias           56, 266,786            56, 259,669
============================== ====================== ======================

Open points
-----------

- After routing, hold into the ``u_conn`` SRAM's data inputs is 6 ps lower at the fast corner and the departure
  bus 7 ps lower at the fast corner, although global route shows no loss. The SRAM clock pins now stand 0.07 ns
  ahead of the registers instead of 0.17 ns, and the flow repairs hold with its 0.1 ns margin at global route
  only.
- Sign-off's clock skew figure rose from 0.655 to 0.719 ns while every register skew above fell at the slow
  corner. That figure is the spread of the registers' active edges, and its latest sinks are the lockup latches
  and the ``u_spi/miso`` flop, whose falling edges follow the pad's slower fall. The record Sign-off clock skew
  (``runs/clock-skew-signoff.rst``, Cause) names the two sinks behind the release figure, with no timing path
  between them.
- The rebuilt tree was routed on the former pad ring only. The flow with the current pad ring and the whole
  sign-off run were not run with it.
- The ``arr_clk`` register skew grows from 0.184 ns at global route to 0.28 ns after routing in the flow's own
  extraction. A wider non-default rule was not tried.
- The routed figures of ``make clock-report`` and ``make stage-timing`` on this database count the bond pad metal
  into the port nets (``-allow_connection_faults``), so their port paths, the forwarded ``dep_clk`` and the
  falling-edge SPI flop read pessimistic there.
