Scan shift and chain checks, first runs
=======================================

The scan shift check (``make scan-shift``) simulates the stitched netlist with the kit's cell models, in four states
and with zero delays, at ``test_mode`` = 1, ``scan_en`` = 1 and a 40 ns ``core_clk``. ``rst_n`` is held high and
``spi_cs_n`` low, because in test mode both still clear registers asynchronously (the SPI frame logic is cleared
while ``spi_cs_n`` is high). Each ``scan_in`` gets its own 16-bit marker and then 0011 repeated, one chain length and
32 bits in all, and each ``scan_out`` must show it bit for bit after exactly the chain's depth. The depth is the
length in ``scan_chains.txt``, less one for chain 0, whose head is the falling-edge ``spi_miso`` flop, since that flop
takes its bit in the middle of the first cycle. Before simulating, the script traces the chains through the netlist,
compares them with the list and checks that the lengths lie within 5% of each other.

The runs are at commit 9b21c70, on the placed and routed netlists that the layout flow wrote for commit 6b5e6fa.
The floorplan check ran with its targets' commands on copies of the placed and routed DEF.

===============================  ====================  ==============================================  =======
Target                           Input                 Result                                          Time
===============================  ====================  ==============================================  =======
``scan-shift``                   placed netlist        pass, every bit out unchanged                   5 s
``scan-shift``                   routed netlist        pass, the same                                  6 s
``scan-shift-broken``            placed netlist        chains 1, 2 and 3 fail, chain 0 passes          6 s
``scan-shift-broken``            routed netlist        the same                                        5 s
``check-floorplan``              placed DEF            pass, utilization 49.6% (reported only)         34 s
``check-floorplan-routed``       routed DEF            pass, utilization 51.9%, within 1.5 points      78 s
``check-floorplan-broken``       placed DEF            12 failures, each one expected                  36 s
===============================  ====================  ==============================================  =======

From the shift check of the routed netlist::

  scan_chains: lengths [1477, 1478, 1477, 1478]
  netlist: lengths [1477, 1478, 1477, 1478]
  chain 0: 1477 flops, 1476 shift cycles deep, 1509 bits out unchanged
  chain 1: 1478 flops, 1478 shift cycles deep, 1510 bits out unchanged
  2988 shift cycles at 40 ns

The first trace of the routed netlist stopped after 7, 166 and 1,113 flops, because repair had put inverter pairs on
scan nets that also drive logic. Both traces now follow buffers and inverters and fail a link with an odd number of
inversions. The floorplan check's old trace followed no lockup latch and took the first buffer on a net, whether or
not it led to a chain.

========================================  ==========================  ==========================
Floorplan check on the placed DEF         Before                      After
========================================  ==========================  ==========================
chain lengths                             1 9 12 34 (fail)            1477 1478 1477 1478
lockup latches found                      none                        2, both in chain 0
falling-edge flops                        not checked                 1, at the head of chain 0
chain ends on a synchronizer first stage  not checked                 none
utilization window                        never enforced              input, enforced when routed
========================================  ==========================  ==========================

The shift check's broken case swaps the scan inputs of positions 200 and 700 of chain 1, opens chain 2 at position 50
and inverts the link into position 400 of chain 3. The swap shortens chain 1 by 500 flops, a multiple of four, so
0011 alone would still line up and only the marker shows it (8 of 1,510 bits wrong). The floorplan check's broken case
moves a synchronizer first stage to the end of chain 0, opens chain 1 after 700 flops, inverts a link of chain 2,
clocks a flop of chain 3 on the inverted clock and enforces the window at placement::

  FAIL: utilization 49.6% is more than 1.5 points from 53.0%
  FAIL: chain 0 ends on the synchronizer first stage u_core/u_arr_fifo/u_rd_gray_sync/stage1[0]$_DFF_PP0_
  FAIL: chain 2: the link into u_core/u_conn/dout[35]$_DFFE_PP_ is inverted
  FAIL: chain 3: falling-edge flop u_core/u_dep_fifo/g_entry[1].stored[34]$_SDFF_PP0_ follows a rising-edge flop without a lockup latch
  FAIL: scan chain lengths 1477 700 1477 1478 differ by more than 5%

Not checked: capture, shift timing with real delays (hold on the shift paths is left to sign-off), and the guard that
fails the floorplan check when no register named as a synchronizer first stage is found, which no broken case reaches.
The shift check needs the tester to hold ``rst_n`` high and ``spi_cs_n`` low, which is not yet stated in the Nelson-QM
plan, Test. The scan outputs are unknown after a functional reset (see the reset check's record).
