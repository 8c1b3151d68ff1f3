Power of the low-power respin
=============================

The respin (``nelson_qm_lp``, release 1.4) must draw at most 67.5 mW on the steady traffic of the bench's workload
run, and its core, the chip less its pads, at most 22.0 mW. The locked ``[power]`` table of its limits gives the run
(``test=workload``), the mode (func), the corner (typical) and the window (341,100 to 510,800 ns). Every figure below
is the sign-off power check on a routed layout, run with ``--only power`` and its own ``--out``, which applies that
window. Release 1.2 was measured with the respin's configuration pointed at release 1.2's files::

  signoff run signoff/nelson_qm_lp.toml -D level=build/eco/pool_empty --only power --out build/signoff/lp_before_power

Before the clock tree is built ``core_clk`` is one net driven by its pad, so no figure was taken before routing.

Result
------

From the respin's whole sign-off run with ``--record`` (layout inputs of commit e8cc0d5, bench of d424c66), beside
release 1.2 on the same window:

=========================== ============ ============ ===========
Category (mW)               Release 1.2  Respin       Change
=========================== ============ ============ ===========
registers (sequential)      17.13        2.79         -14.34
clock network               7.85         2.79         -5.06
SRAMs (macro)               5.12         4.86         -0.26
other logic                 1.25         0.99         -0.26
leakage                     0.01         0.01         0
core (chip less pads)       31.35        11.43        -19.92
pads                        45.44        45.47        +0.03
chip (``power_mw``)         76.78        56.90        -19.89
=========================== ============ ============ ===========

Both goals are met: 56.90 mW against 67.5, and 11.43 mW in the core against 22.0, 64% below release 1.2.

The tables below are ``python3 scripts/power_groups.py`` on the two runs' ``power/instances.tsv`` with the final
netlists, cut to the largest rows. A register group is a register's flops with their bit indices dropped, and its
gates are those that its flops' clock pins trace back to.

=============

=========================== ============ ================= =========== ================ ===========
Name                        Cells before Power before (mW) Cells after Power after (mW) Change (mW)
=========================== ============ ================= =========== ================ ===========
pads (u_pad_*)              80           45.437            80          45.470           +0.033
clock tree (clkbuf_*)       1245         7.705             1513        2.459            -5.246
u_core/u_rate               1394         6.085             1429        0.171            -5.914
u_core/u_regs               1001         4.534             1047        0.240            -4.294
u_core/u_conn               145          3.102             143         2.909            -0.194
u_core/u_engine/u_scheduler 369          1.579             394         0.450            -1.130
u_core/u_act                39           1.468             40          1.169            -0.298
u_core/u_rm_rewrite         254          1.010             256         0.133            -0.876
u_core/u_engine             219          0.945             228         0.346            -0.599
top level rebufferN         4158         0.591             3776        0.426            -0.165
top level _N_               17532        0.513             12633       0.477            -0.037
u_core/u_rm                 72           0.505             75          0.377            -0.128
u_core/u_arr_rx             107          0.439             114         0.333            -0.106
u_core/u_link1              38           0.380             39          0.332            -0.048
u_core/u_dep_tx             81           0.370             84          0.267            -0.102
u_core/u_rate/u_divider     85           0.343             86          0.012            -0.330
63 more                     60237        1.776             59744       1.325            -0.452
Total                       87056        76.782            81681       56.896           -19.886
=========================== ============ ================= =========== ================ ===========

=======================

================================== ============ ================= =========== ================ =========== ======================= ====================================
Name                               Flops before Power before (mW) Flops after Power after (mW) Change (mW) Clock gates before      Clock gates after
================================== ============ ================= =========== ================ =========== ======================= ====================================
u_core/u_regs/link_rate            192          0.876             192         0.000            -0.876      ungated, u_pad_core_clk 8 gates
u_core/u_rate/fair_share           192          0.875             192         0.000            -0.875      ungated, u_pad_core_clk 8 gates
u_core/u_rate/target_rate          192          0.875             192         0.000            -0.874      ungated, u_pad_core_clk 8 gates
u_core/u_engine/u_scheduler/credit 176          0.794             176         0.215            -0.579      ungated, u_pad_core_clk 8 gates
u_core/u_regs/link_cells           160          0.730             160         0.000            -0.729      ungated, u_pad_core_clk 8 gates
u_core/u_rate/input_count          160          0.729             160         0.001            -0.728      ungated, u_pad_core_clk u_core/u_rate/u_gate_snapshot/u_cell
u_core/u_regs/pace_interval        160          0.729             160         0.000            -0.729      ungated, u_pad_core_clk 8 gates
u_core/u_regs/counters             160          0.697             160         0.051            -0.646      ungated, u_pad_core_clk 5 gates
u_core/u_rate/input_work           160          0.654             160         0.011            -0.643      ungated, u_pad_core_clk 8 gates
u_core/u_rate/load_recip           128          0.583             128         0.000            -0.583      ungated, u_pad_core_clk 8 gates
u_core/u_rate/round_depth          104          0.474             104         0.001            -0.472      ungated, u_pad_core_clk u_core/u_rate/u_gate_snapshot/u_cell
u_core/u_rate/port_depth           104          0.470             104         0.015            -0.455      ungated, u_pad_core_clk 8 gates
u_core/u_rate/active_work          88           0.402             88          0.000            -0.402      ungated, u_pad_core_clk 8 gates
u_core/u_rate/active_count         88           0.401             88          0.000            -0.401      ungated, u_pad_core_clk u_core/u_rate/u_gate_snapshot/u_cell
u_core/u_engine/u_scheduler/tail   80           0.321             80          0.022            -0.299      ungated, u_pad_core_clk 8 gates
u_core/u_engine/u_scheduler/head   80           0.321             80          0.060            -0.261      ungated, u_pad_core_clk 8 gates
305 more                           3759         7.200             3767        2.412            -4.788
Total                              5983         17.130            5991        2.789            -14.341
================================== ============ ================= =========== ================ =========== ======================= ====================================

The clock tree's buffers split into the always-running trunk above the gates and the leaves behind them:

=============================== =============== ===============
Tree buffers                    Release 1.2     Respin
=============================== =============== ===============
trunk, not behind a gate        690, 7.66 mW    200, 1.99 mW
behind a gate                   555, 0.05 mW    1,313, 0.47 mW
clock gates                     32              167, 0.32 mW
=============================== =============== ===============

The SRAMs lose 0.26 mW, almost all in ``u_act`` (1.47 to 1.17 mW), whose tag write now goes out only for a
connection's first arrival in an interval. The output registers of the wrappers load only after a read.

Attempts
--------

The goal was met by the first layout. Each later change was judged by the same power check and the sign-off slack
check (``--only slack,clocks,electrical``).

=== ====================================================== ========= ========= ======== ========= ==================
#   Layout                                                 Setup ns  Hold ns   Core mW  Chip mW   Kept
=== ====================================================== ========= ========= ======== ========= ==================
1   gated RTL, release 1.0's flow                          +0.994    +0.066    11.324   57.254    yes
2   1 with power recovery after the tree's repair          +0.944    +0.074    11.308   57.234    yes
3   2 without ``sg13g2_buf_16`` in the tree's buffers      +0.945    +0.063    11.395   56.874    no
4   2 on the final netlist (whole sign-off run)            +0.355    +0.059    11.426   56.896    signed off
=== ====================================================== ========= ========= ======== ========= ==================

Setup is the worst of every mode, hold the worst of every mode at the fast corner. Runs 3 and 4 have the final
netlist, on which eight gates whose registers have no reset lost their reset term (runs/lp-mutants.rst, design
review L10). Run 4's worst setup is a shift-mode path at the slow corner (+1.013 ns in func).

Power recovery (run 2, ``repair_timing -recover_power 100`` after the tree's repair) saved 0.016 mW of the core
and gave 8 ps of hold at the fast corner for 50 ps of setup. In a scratch session on run 1's database after the tree
the same command resized 228 cells, and the worst setup at placement fell from +0.78 to +0.29 ns; with
``-setup_margin 0.5`` it resized none. The gain is small because nearly 90% of the logic cells are already of the
smallest size. It is kept, since it costs no margin that the layout needs.

Run 3 built the trunk from sizes 2, 4 and 8 alone, since the trunk above the gates took 1.9 of the tree's 2.4 mW
and 1.3 mW of that in ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The tree builder then used 268 trunk buffers in
place of 212, and the trunk drew 1.95 mW against 1.89; the clock network rose from 2.68 to 2.73 mW. The chip's
figure fell by 0.36 mW only because chain 0 ended on a quieter flop: ``scan_out[0]`` follows its chain's tail in
func, and in run 2 that tail was ``u_dep_tx/dep_frame``, which drove the pad's 2 pF load at 0.49 mW. The buffer
list was restored.

What failed on the way
----------------------

- The first gated RTL failed eleven of the twelve runs in the sign-off bench (``EFCI_TH`` and ``FREE_LOW`` read zero),
  while every run passed in the four-state simulator. The bench's simulator applies an asynchronous reset only at
  its edge, and a reset that was asserted from the start never reached a register whose gate stayed shut. A gate
  whose registers have a reset now also opens while the reset is asserted.
- The first placement stopped in the scan stitch: one chain's core flops were all unreset FIFO entries, so no flop
  of the tail's clock could end it. The stitch now takes the nearest flop of another clock with the same edge,
  behind a lockup latch.
- The coverage run stopped on a null handle in the bench's count of held buffers (design review L8).
- The first mutant run caught 25 of 30. One survivor showed that the reset term did nothing on gates whose registers
  have no reset; the term was limited to the other gates (L10), and the next draw caught 26 of 30.

Not covered
-----------

The power check counts no glitches, since its activity comes from a simulation without cell delays. The window
holds one traffic pattern, one arrival and one departure a slot over all eight ports; a port mix that loads the
rate unit's registers more often was not measured.
