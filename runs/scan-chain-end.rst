Scan chain ends after reset
===========================

In mission mode each ``scan_out`` pad follows the last flop of its chain. The stitch ordered flops by location only,
so chain 3 ended on a datapath register of the RM rewrite (``u_rm_rewrite/b_product_high[8]``) whose reset pin is
tied high. With the previous stitch the routed netlist of the layout flow, and a placed netlist stitched the same way
in a scratch run, both left ``scan_out[3]`` unknown in all 53,204 samples of the reset check.

The stitch now requires every chain to end on a flop that the reset clears. It finds them in the database: the nets
that the ``rst_n`` pad reaches through combinational cells (the reset bypass multiplexers, the SPI frame gate and the
buffers between) are reset nets, and a flop whose ``RESET_B`` or ``SET_B`` pin sits on one of them is cleared by the
reset. A tie cell is never on such a net. Where a chain's tail is not cleared, or is a synchronizer's first stage, the
nearest earlier flop of the same clock tree and edge that meets both rules moves to the end. The flops in between
share that tree, so lengths, lockup latches and the falling-edge head stay as they were. A first form swapped the two
flops instead, which left the uncleared flop between two distant neighbours. On an earlier placement that gave chain 3
about 500 um more scan wire than the move, which adds one long hop.

The runs are on the synthesized netlist of the frozen RTL, placed and routed with the flow of commit a95a3c3 and the
new stitch in a separate build folder (``make place placed-netlist final`` with two threads).

=====  ===================================================  =========================================
Chain  Tail by location                                     Tail after the rule
=====  ===================================================  =========================================
0      ``u_core/u_rate/active_work[3][9]$_DFF_PN0_``        unchanged
1      ``u_core/u_regs/efci_th[8]$_DFFE_PN1P_``             unchanged
2      ``u_core/u_rate/fair_share[90]$_DFFE_PN0P_``         unchanged
3      ``u_core/u_rm_rewrite/b_product_high[8]$_DFFE_PP_``  ``u_core/u_rm_rewrite/er[3]$_DFFE_PN0P_``
=====  ===================================================  =========================================

``er`` is cleared by the reset and loaded only when the rewrite handles an RM cell. ``er[3]`` lies 277 um from the old
tail, and chain 3 has 28.4 mm of scan wire between flops by the placed locations.

From the stitch's log::

  [INFO FLW-0950] 5919 scan flops in 4 chains, 2 lockup latches, 1 tails moved
  [INFO FLW-0954] chain 3 ends on u_core/u_rm_rewrite/er[3]$_DFFE_PN0P_

========================================  ==============================  =================================
Check                                     Previous stitch                 New stitch
========================================  ==============================  =================================
reset check, RTL and synthesized netlist  pass                            pass
reset check, placed netlist               ``scan_out[3]`` 53,204 unknown  pass, 0 unknown
reset check, routed netlist               ``scan_out[3]`` 53,204 unknown  pass, 0 unknown
scan shift, placed and routed netlists    pass                            pass, 1,511 or 1,512 bits a chain
floorplan check, placed                   pass                            pass, utilization 50.2%
floorplan check, routed                   pass                            pass, 52.9%, within 1.5 points
========================================  ==============================  =================================

``make reset-xcheck-broken`` and ``make scan-shift-broken`` still fail on every planted fault. The reset check also
passes on the routed netlist of the layout flow that was stitched with the first form of the rule.

Timed shift
-----------

The simulator reads SDF. ``make scan-shift-timed`` writes SDF from the routed database after extraction, one corner a
session and with only the board's drivers and loads read, then runs the scan shift simulation with the slow corner's
late delays and with the fast corner's early ones. A timing check violation makes the flop's output unknown and fails
the run, as a wrong bit does. The runs took about 40 s a corner.

=========================================  ======  ===================  ==========  =========  ======
Routed database                            Corner  Cells with delays    Violations  Start-up   Result
=========================================  ======  ===================  ==========  =========  ======
layout flow, a95a3c3, first form of rule   slow    32,378 of 32,378     0           174        pass
layout flow, a95a3c3, first form of rule   fast    32,378 of 32,378     0           89         pass
separate folder, new stitch                slow    32,582 of 32,582     0           12         pass
separate folder, new stitch                fast    32,582 of 32,582     0           5          pass
=========================================  ======  ===================  ==========  =========  ======

The start-up violations are setup checks within the first 2.3 ns, where every input of the bench leaves X at time 0
together with the first clock edge. They are counted apart from those of the shift, which begins at 40 ns. The SDF
entries that were not applied (72 and 75) are the wires to the bond pads and antenna diodes, which the netlist leaves
out, and the script checks that number against the SDF. The extraction counts the bond pad metal into the port nets,
about 2.0 ns from each input port to its pad at the slow corner, on clock and data alike.

``make scan-shift-timed-broken`` runs the fast corner with two faults in a copy of the SDF::

  chain 1: 1480 flops, 753 of 1512 bits wrong, first at bit 0 (x for 1)
  chain 2: 1480 flops, 757 of 1512 bits wrong, first at bit 2 (x for 1)
  timing checks: 1348 violations from the first shift edge on, 89 at start-up
  violation: hold at 12003.014 ns on scan_shift_tb.dut.u_core/u_regs/link_cells[156]$_DFFE_PN0P_

Chains 0 and 3 pass in that run. An SDF of one layout on the netlist of the other failed as well, with 1,245 cells
not found.

Not checked: sign-off on the new layout, the capture cycle and the changes of ``scan_en`` with delays, and timing
beyond what the cells' timing checks hold. Moving a tail changes the mission-mode path to ``scan_out``. The stage
timing of the routed layout, with the bond pad metal, gives ``scan_out[3]`` +0.062 ns at the slow corner in func.
