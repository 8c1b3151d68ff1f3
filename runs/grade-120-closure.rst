Timing closure of the 120 MHz grade
===================================

The grade's RTL (release 1.2 with ``eco/grade_120/grade_120.patch``) was synthesized at 8.33 ns and laid out by
release 1.0's flow with the grade's constraints, in ``build/grade/120`` (``make place``, ``make global-route``,
``make final-def GRADE=120``). Synthesis gave 25,880 standard cells (release 1.2's copy: 25,967 with the ECO cells
counted in its netlist). Each stage below was judged at placement or at global route, with ``make stage-timing``
(one corner and one mode a session) and ``make clock-report``. The routed figures are from the final database
with the hand-off parasitics, which OpenROAD extracts as sign-off does.

Paths at the first placement
----------------------------

At placement, with ideal clocks and placement parasitics (``make place-timing GRADE=120``), the only core path
below zero was an SRAM read: ``u_core/u_conn/dout[40]`` at -0.07 ns. The departure bus read -3.73 ns, which is the
ideal-clock artefact of release 1.0's first placement (``runs/place-first.rst``).

After the tree and global route, with release 1.0's clock plan, setup at the slow corner was -0.008 ns. The
endpoints sort into classes:

=========================================== ========= ===================== ====================================
Class (func, slow corner, global route)     Endpoints Slack                 Cause
=========================================== ========= ===================== ====================================
``u_rm`` read into ``dout``                 32        -0.01 to +0.08 ns     macro clock to output, 7.33 ns
``u_conn`` read into ``dout``               64        +0.02 to +0.08 ns     macro clock to output
``u_link0`` to ``u_link3`` reads            64        +0.05 to +0.21 ns     macro clock to output
``u_act`` read                              16        +0.17 to +0.22 ns     macro clock to output
arrival FIFO entries (``arr_clk``)          93        +0.33 ns and more     pad to entry on ``arr_clk``
SPI request data (``spi_sclk``)             65        +0.44 ns and more     SPI clock tree
everything else                                       +0.75 ns and more
=========================================== ========= ===================== ====================================

Only the SRAM reads bind. The SRAM clock pins came out at 1.98 ns against the registers' 2.09 ns (-0.11 ns), and
the inputs of every macro had 2.0 ns or more of setup slack (``u_link3`` ``A_MEN`` the least). Release 1.1's
watermark comparators, now synthesized with the rest, do not appear among the first 300 endpoints.

Fixes
-----

Each fix was judged at global route on the same placement.

========================================================= ========== ============ ================ ===========
SRAM clock plan                                           Setup      SRAM clocks  Register skew    Kept
========================================================= ========== ============ ================ ===========
release 1.0's tree, SRAMs balanced with the registers     -0.008 ns  -0.11 ns     0.171 ns (tree)  no
SRAM pins moved to the tree net 3 levels above their leaf +0.353 ns  -0.60 ns     0.192 ns         no
one buffer for the SRAMs that reach one net, 4 levels     +0.218 ns  -0.61 ns     0.317 ns         no
one buffer an SRAM on the same nets, leaves removed       -0.003 ns  -0.58 ns     0.546 ns         no
tree built without the SRAMs, one buffer an SRAM, 4       +0.331 ns  -0.71 ns     0.330 ns         yes
levels above the leaf of its reading register
========================================================= ========== ============ ================ ===========

The first form moved each SRAM's two clock pins onto an upper tree net. It met the period, but a partial sign-off
run failed the electrical check on it::

  FAIL  electrical   25 of 37 items passed, 166 s
        fail fanout/capture/fast_1p32V_m40C: 2 pins over; worst clkbuf_6_1_0__00270_/X 14 (at most 8), ...

The kit's fanout limit of 8 holds on clock nets. Buffering the SRAMs that met on one net kept the limit but put up
to three SRAMs 300 um apart on one buffer. Giving each SRAM its own buffer on those nets, after the leaves that had
clocked the SRAMs were removed, unbalanced the tree (register skew 0.55 ns, -0.003 ns). The kept form leaves the
SRAMs out of the tree while the builder balances the registers, then hangs each SRAM on a ``sg13g2_buf_8`` at its
clock pins from the net four levels above the leaf of the register that reads it. A net already at 7 loads is
passed over for the next one up, which placed ``u_link3`` and ``u_rm`` five levels up.

No RTL change and no floorplan change was needed, so ``u_rm`` stays as placed in release 1.0.

Routed result
-------------

========================================= ======================= =======================
Figure                                    Release 1.2             120 MHz grade
========================================= ======================= =======================
core period                               9.43 ns                 8.33 ns
worst setup, func, slow (final database)  +0.128 ns (sign-off)    +0.322 ns
worst hold, fast (final database)         +0.043 ns (sign-off)    +0.068 ns
worst SRAM read                           see release 1.0         +0.322 ns (``u_conn``)
worst SRAM input setup                                            +0.654 ns (``u_link3``)
core_clk registers, slow                  see runs/clock-trees    1.729 to 2.070 ns, mean 1.932
SRAM clock pins, slow                                             1.015 to 1.306 ns, mean 1.210
clock gates, slow                                                 1.031 to 1.169 ns
core_clk registers, fast                                          0.743 to 0.872 ns
SRAM clock pins, fast                                             0.448 to 0.570 ns
core_clk tree buffers                     see runs/clock-trees    802 and 7 SRAM taps
cells (routed, spares included)           31,784                  31,575
utilization                               52.5%                   52.4%
scan chains                               1,479/1,480/1,508/1,480 1,486/1,487/1,487/1,487
global route overflow                     0                       0
detailed route violations                 0                       0
power, workload run, typical corner       54.63 mW                58.43 mW
of which pads / clock network             26.83 / 7.84 mW         27.91 / 8.30 mW
workload run                              579.9 us                550.4 us
========================================= ======================= =======================

Power comes from sign-off's power check on each level's workload run, with the final netlist, its parasitics and
the run's activity at the level's own period (release 1.2: its release run; the grade: its whole sign-off run with
``--record``). The core's share rises with the clock, from about 27.8 to 30.5 mW, and the pads change little,
since the buses stay on the 100 MHz ``arr_clk`` and carry 13% more cells a second.

The whole sign-off run of the grade is recorded in ``runs/signoff-release-1.3.rst``.

What failed on the way
----------------------

- The first routed grade failed the four-state reset check on its final netlist: ``scan_out[0]`` was unknown in
  41,662 samples from 11,642 ns. Chain 0 ended on ``u_core/u_engine/arrival_conn[9]``, which the reset clears but
  which loads an unwritten arrival FIFO entry during the sweep. The grade's stitch now also asks that a tail's
  input come from cleared flops, ports and constants only. Four tails moved, and the reset check passes on the
  routed netlist at 8.33 ns.
- The grade's flow settings first named their folder after including release 1.0's settings, which resolved the
  hook paths to ``flow/`` and ran release 1.0's clock hook: the first SRAM tap run made no change. The grade's
  folder is now taken before the include.
- The first SRAM tap script walked the instance list while destroying the emptied leaf buffers and stopped on a
  destroyed object.
- ``make stage-timing`` on ``5_route`` (the layout tool's own extraction) reads the pad paths 0.3 to 2 ns worse
  than sign-off, in release 1.0's database as well (-2.27 ns on ``spi_miso`` in shift), so routed stages are
  judged on the final database with the hand-off parasitics.
