Sign-off clock skew
===================

The release sign-off run (commit 1c61cce) reports a clock skew of 0.738 ns in its clocks check, while ``make
clock-report`` gave 0.160 ns of register skew for ``core_clk`` at the slow corner at global route (Clock trees,
Results). The figure is not a ``report_clock_skew`` result, and ``max_skew.rpt``, which lists skew checks, is empty
in every timing folder. The clocks check takes the latency of each register's active edge, midway between the early
and the late arrival and counted from the clock's edge at its port, for every mode, corner and clock. It leaves out
the SRAMs and the clock gates, and the figure is the largest spread between the earliest and the latest sink of any
one clock.

Cause
-----

The 0.738 ns belongs to ``core_clk`` in shift and capture at the slow corner. The earliest sink is
``u_core/u_dep_tx/dep_data[12]$_DFF_PN0_/CLK`` at 1.922 ns and the latest is ``scan_lockup_0_119/GATE_N`` at
2.661 ns. The lockup latch (``sg13g2_dllrq_1``, which sits behind ``u_core/u_spi/shift_out[20]``) is open while
``GATE_N`` is low, so its active edge is the falling one. The falling edge of ``core_clk`` leaves the input pad about
0.6 ns after the rising one, and that delay carries into every falling-edge sink. The rising edge reaches the same
latch at 2.033 ns, among the registers. The two sinks after it are also falling-edge sinks: the ``u_core/u_spi/miso``
flop (2.649 ns, clocked through its own inverter) and ``scan_lockup_0_1334`` (2.594 ns). Without these three, the
spread is 0.224 ns.

``report_arrival`` in shift at the slow corner, early:late in ns, with the falling edge of ``core_clk`` at 20 ns::

  u_pad_core_clk/p2c
  (core_clk ^) r 0.362:0.457 f ---:---
  (core_clk v) r ---:--- f 20.937:21.097
  u_core/u_dep_tx/dep_data[12]$_DFF_PN0_/CLK
  (core_clk ^) r 1.798:2.047 f ---:---
  scan_lockup_0_119/GATE_N
  (core_clk ^) r 1.903:2.162 f ---:---
  (core_clk v) r ---:--- f 22.496:22.825

The other candidates do not count. ``dep_clk`` is a generated clock at an output port and reaches no register, and
the SRAM clock pins are left out as macros. In ``make clock-report`` the latches count among the registers by their
rising edge, and ``u_spi/miso`` forms a group of its own, so the falling edges never enter its register skew.

The two sinks share no timing path. ``report_checks`` from the flop's clock pin to the latch, and from the latch to
the flop, finds no path for setup or hold. The latch's own paths in shift all pass. The tightest is the hold check of
``u_spi/shift_out[20]`` into the latch, at +0.457 ns (slow) and +0.158 ns (fast), which is made at the rising edge of
``GATE_N`` that closes the latch. The figure therefore points to no timing risk, and the layout was not changed.

Sessions
--------

One session was run for each mode and corner, with the release database or its hand-off netlist, sign-off's
parasitics and the mode's constraints, and every clock propagated. ``report_arrival`` at every register clock pin
gave the edges. OpenSTA on the hand-off netlist gives 0.738360 ns for the same pair as sign-off. The layout tool's
shell on ``6_final.odb`` gives 0.742 ns for the same pair, and every figure of the table below within 4 ps of
sign-off's.

=============== ======= ========= ======== ============================================ ==================================
Mode            Corner  Clock     Spread   Earliest sink                                Latest sink
=============== ======= ========= ======== ============================================ ==================================
shift, capture  slow    core_clk  0.738 ns ``u_dep_tx/dep_data[12]`` 1.922 ns           ``scan_lockup_0_119`` 2.661 ns
shift, capture  typical core_clk  0.463 ns ``u_dep_tx/dep_data[1]`` 1.223 ns            ``scan_lockup_0_119`` 1.686 ns
shift, capture  fast    core_clk  0.304 ns ``u_dep_fifo/wr_index[4]`` 0.811 ns          ``scan_lockup_0_1334`` 1.115 ns
func, bist      slow    spi_sclk  0.650 ns ``u_spi/shift_in[30]`` 1.426 ns              ``scan_lockup_0_119`` 2.076 ns
func, bist      slow    arr_clk   0.592 ns ``u_dep_tx/dep_data[12]`` 1.789 ns           ``scan_lockup_0_1334`` 2.382 ns
func, bist      slow    core_clk  0.183 ns ``u_rm_rewrite/b_scale_mask[0][7]`` 1.945 ns ``u_arr_fifo/u_wr_gray_sync/q[0]``
                                                                                        2.128 ns
=============== ======= ========= ======== ============================================ ==================================

The measures of ``core_clk`` in shift at the slow corner compare as follows.

================================================= ========== ================================================
Measure                                           Figure     Sinks
================================================= ========== ================================================
sign-off clocks check, active edges               0.738 ns   ``dep_data[12]`` to ``scan_lockup_0_119``
the same without the two lockup latches           0.727 ns   ``dep_data[12]`` to ``u_spi/miso``
the same without the latches and ``u_spi/miso``   0.224 ns   rising-edge flops alone
rising edge at every flop and latch, late arrival 0.237 ns   ``scan_lockup_0_1334`` to
                                                             ``u_arr_fifo/g_entry[9].stored[46]``
``make clock-report``, release database           0.258 ns   registers, with its own extraction (func
                                                             0.190 ns)
``report_clock_skew -setup``                      2.117 ns   ``u_arr_fifo/wr_addr[0]`` to the clock gate of
                                                             ``g_entry[12]``, with 1.2 ns of uncertainty
``report_clock_skew -hold``                       -1.234 ns  ``u_spi/header[7]`` to ``u_spi/miso``
================================================= ========== ================================================

``report_clock_skew`` looks only at pairs with a path between them, and counts the clock gates, which stand 0.7 ns
ahead of the registers by design. ``-include_internal_latency`` changes none of its figures at either corner.

Not checked: the rise of the figure from 0.655 to 0.719 ns between the two trees of Clock trees, whose databases were
not timed here. OpenSTA timed func and shift at the slow corner, and the other rows of the first table come from the
layout tool's shell alone.
