Nelson-QM design review
=======================

The Nelson-QM plan was reviewed against the requirements before design work
began. Concrete cases were worked through the plan step by step, its budgets
were computed again, and only faults with a failing case were kept. The plan
now carries every fix below, and no requirement was eased.

The table names no people. A row closes only when its test or run has run
and passed. The rows closed here rest on the whole sign-off run of the RTL at
1d24ce2 (runs/signoff-first.rst: bench, slack, electrical and grid checks) and on the project's own
floorplan and scan checks.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Grants travel only on departure descriptors. After reset the sweep
       leaves 4,096 free buffers and no cell queued, so no port is picked, no
       grant reaches the cell-memory chip and no arrival ever comes. Later,
       each drop removes a buffer from circulation for good.
     - serious
     - A grant is given in every slot while the outstanding count is below
       ``POOL_SIZE`` and the free list is not empty, in a grant-only
       descriptor when no cell departs (60 ns on the bus within the 84.9 ns
       slot).
     - bench runs startup and drops, with one port offered twice its rate
     - closed
   * - R2
     - With the arrival write pointer at 21 and the read pointer at 19, an
       interface reset alone clears the Gray write pointer, which changes
       five bits at once. The core then counts 13 entries and enqueues stale
       descriptors, linking their buffers twice. An engine reset alone
       makes the departure FIFO show 25 entries of 16. After the sweep, grants
       still held by the cell-memory chip are handed out again.
     - serious
     - Each FIFO resets as one unit. Every engine or interface reset flushes
       both FIFOs, sweeps the tables and sends a grant reset, which the
       cell-memory chip answers with a marker. Arrivals before the marker are
       discarded and counted.
     - reset_pin and reset_soft, with the model checking that no buffer is
       held twice
     - closed
   * - R3
     - The macro allows no operation in the cycle before and after
       ``A_BIST_EN`` changes, and the running slot leaves no such gap. March
       C- also ends with every word at zero, so after BIST the free list is a
       loop on buffer 0 and every grant is buffer 0.
     - serious
     - A BIST start holds the engine, ``A_MEN`` and ``A_BIST_MEN`` are low
       around each change of ``A_BIST_EN``, the sweep runs after the march,
       and the host loads the setup again.
     - bist, with setup and traffic after the march checked by the model
     - closed
   * - R4
     - A reset synchronizer clocked by ``spi_sclk`` holds the frame logic in
       reset for the first two edges of the first frame after reset, so two
       bits are lost and the frame is misread.
     - serious
     - The frame logic is cleared asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high. The request to the core is held in a register
       that ``spi_cs_n`` does not clear.
     - reset_pin, with an SPI access in the first frame after reset
     - closed
   * - R5
     - At 71% load, ten connections of 0.1 Mcells/s on one port have 0 or 1
       cell queued at any time. A fair share over queued connections is then
       the full target rate or a division by zero, where 0.141 Mcells/s is
       right.
     - serious
     - The active count is the number of the port's connections with an
       arrival in the interval, each counted once through a 6-bit interval
       tag in the spare bits of ``u_act``.
     - rm_rewrite, with known rates against the model
     - closed
   * - R6
     - The south row held four link banks and an unturned ``u_rm``, 1,364 um
       of macros and 1,424 um with halos. That fits the core of about
       1.46 mm at a FIFO depth of 16 by 36 um only, and not the core of about
       1.39 mm at depth 8.
     - serious
     - ``u_rm`` is turned in the southeast corner with its pins facing west.
       DEF R90 would face them east, so the orientation is R270. Halos are
       10 um, and the minimum core side of 1.35 mm is stated.
     - the placed floorplan and ``scripts/check_floorplan``
     - closed
   * - R7
     - The input pad passes a falling ``arr_clk`` edge 0.6 ns later than a
       rising one. A departure launched on the falling edge takes that delay
       on the data side, and with 5% derate on two pad delays of about 4 ns
       it leaves about 0.2 ns of setup with the figures of Nelson-QM plan,
       Departure bus.
     - serious
     - Data is launched on the rising edge and the inverted clock is
       forwarded, which leaves about 1.5 ns of setup and 2.6 ns of hold.
     - sign-off timing of the departure ports in func and bist
     - closed
   * - R8
     - The workload runs with pacing off, so a pacer that restarts at each
       service (9 slots or 81 cycles, 10.47 Mcells/s) would still pass.
     - serious
     - The pacer keeps a due time that advances by the interval, and a run
       paced at the OC-12 interval must show at least 11.30 Mcells/s.
     - paced
     - closed
   * - R9
     - At depth 12 the pointers count modulo 24, and the wrap from Gray
       11100 to 00000 changes three bits.
     - minor
     - Only even depths are allowed, and the pointers count through the
       middle 2 x DEPTH codes of the reflected Gray code.
     - the FIFO's Gray-code assertion and fifo_full
     - closed
   * - R10
     - A port with no arrivals or no active connection divides by zero. An
       underloaded port (CCR 1.0 Mcells/s, input 0.1 Mcells/s) gives an ER of
       14.1 Mcells/s, ten times the port rate.
     - minor
     - Divisors are at least one, results saturate, and ER is bounded by the
       port's target rate.
     - rm_rewrite, with a port that has no arrivals and ER bounded
     - closed
   * - R11
     - ``sg13g2_IOPadOut30mA`` allows 2.63 pF (slow) to 9.69 pF (fast) and
       2.5 ns of transition, below the 10 pF board load of the departure bus.
     - minor
     - The departure pad pins are listed as board loads with the reason,
       and are held to the range of the pad's tables, which reach 30 pF.
     - ``[[timing.macro_pin]]`` in ``signoff/nelson_qm.toml`` and the
       sign-off electrical check
     - closed
   * - R12
     - Stitching by location can put a rising-edge flop right before a
       falling-edge one, and the pair then shifts as one bit.
     - minor
     - Falling-edge flops stand at the head of a chain or behind a lockup
       latch.
     - the scan shift simulation (``make scan-shift``)
     - closed
   * - R13
     - The standard cells' fast corner is ``fast_1p32V_m40C`` and the SRAMs'
       is ``fast_1p32V_m55C``, so a flow that looks for the cells' corner
       name finds no SRAM view.
     - minor
     - The flow's fast corner loads the SRAMs' ``fast_1p32V_m55C`` view.
     - the flow's fast corner, and hold at the fast corner in sign-off
     - closed

Further findings
----------------

A second reading of the plan against the interface found F1 to F6, and each
fix is part of the Nelson-QM interface. F3 was changed after the protocol
model showed that the epoch alone lets a marker left from an earlier reset
end the discard: arr_hold now stays high until 32 arr_clk cycles after the
grant reset has left the bus, and the cell-memory chip drops what it has not
begun to send. Deriving the budgets of the plan found F7 and F8.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The host rewrites a live connection to change its limit, with head,
       tail and depth read a few slots earlier. An enqueue in between is
       undone, because the write restores the old tail and depth, and the
       new cell's buffer drops out of the queue.
     - serious
     - While the engine is not held, a conn write changes only bits 63:39
       (limit, pairing and paired port).
     - drops: the limit of a live connection is raised by a read-modify-write over SPI while it drains, and every queued cell departs once, in order
     - closed
   * - F2
     - ``rst_n`` falls in a cycle that presents a write. An asynchronous
       reset changes ``A_MEN``, ``A_WEN`` or the address before the clock
       edge or inside its hold time, and corrupts a row of a table that is
       meant to survive the reset.
     - serious
     - The core domain reset is asserted and released on ``core_clk``
       edges.
     - by construction, the recovery and removal checks of sign-off timing, and reset_pin: rst_n falls at six core_clk phases in traffic and the conn and rm rows read back unchanged
     - closed
   * - F3
     - Two resets follow each other closely. The marker that answers the
       first grant reset arrives after the second one was sent, ends its
       discard phase early and lets arrivals in old grants through, so a
       buffer can be held twice.
     - serious
     - The grant reset and the marker carry an epoch (1 to 15), and only a
       marker of the current epoch ends the discard phase. ``arr_hold``
       stays high until 32 arr_clk cycles after the grant reset's last word,
       and the cell-memory chip drops every arrival and marker it has not
       begun to send within that time.
     - reset_soft and reset_pin: 24 holds against the grant reset and a pin reset with an unsent marker; arr_hold never falls within 320 ns of a grant reset that reached the bus, and no buffer is held twice; the protocol model (model/README.rst)
     - closed
   * - F4
     - No limit was agreed on the descriptors that the sender may begin after
       ``arr_hold``. Its own synchronizer delays its view of the pin, so
       descriptors in flight meet a full FIFO, are lost and leak their
       buffers.
     - serious
     - The sender may begin at most two descriptors after it sees
       ``arr_hold``, and ``arr_hold`` is asserted at three free entries.
     - fifo_full
     - closed
   * - F5
     - A port held off for 100 intervals is due 100 times over when
       ``port_ready`` rises, and sends a burst at the slot rate that overruns
       its line.
     - minor
     - The due time becomes max(due, now - interval) + interval, so lateness
       is carried forward by at most one interval.
     - holdoff
     - closed
   * - F6
     - Interval numbers in a 6-bit tag repeat. A connection idle for exactly
       one full cycle of numbers still holds the current number, and its
       next arrival is not counted as active.
     - minor
     - Tag 0 means not recent, the numbers run from 1 to 63, a scrub clears
       stale tags within 1,024 slots, and ``AVG_INTERVAL`` is at least 1,024
       slots.
     - holdoff: with AVG_INTERVAL at 1,024 slots a connection's tag reads 0 after two idle intervals and it counts as active again when it returns
     - closed
   * - F7
     - The constraints put 5 pF on ``arr_hold``, ``irq``, ``spi_miso`` and
       ``scan_out``, but ``sg13g2_IOPadOut16mA`` allows 2.10 pF at the slow
       corner. The sign-off electrical check fails on these pads as it did on
       the departure pads in R11. The interface gives no load for them.
     - minor
     - The board load of these outputs is stated, and if it stays above the
       limit their pad pins are listed as board loads, held to the pad's
       tables, which reach 15 pF.
     - the sign-off electrical check
     - closed
   * - F8
     - Every macro joins the grid with Metal5 straps across its Metal4
       supply pins. Turned to R270, the pins of ``u_rm`` run east to west,
       parallel to the horizontal Metal5 straps, so no strap crosses them
       and the macro stays unpowered.
     - serious
     - ``u_rm`` gets vertical TopMetal1 straps with stacked vias down to
       Metal4, crossing it more than 45.5 um from its pin edge so that they
       reach ``VDDARRAY!`` as well as ``VDD!`` and ``VSS!``.
     - the sign-off grid check (every supply pin on its net) and the IR
       drop (0.18% on VSS) of the release run
     - closed

120 MHz grade
-------------

The grade of the same function at 8.33 ns was reviewed in the same way
before its layout. G6 and G7 were found by the grade's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The bench keeps its own core period of 9.43 ns. A grade whose
       netlist only works at 9.43 ns would pass the bench, and the
       throughput figure would be release 1.2's 11.78 Mcells/s.
     - serious
     - The bench takes its period from ``+period_ns``, which sign-off adds
       from the first clock of the level's design file. The grade's patch
       gives ``core_clk`` 8.33 ns there, and the throughput bound follows
       the slot (13.245 Mcells/s).
     - the sign-off bench's clock item ("the runs applied 8.33 ns") and the workload figure of 13.339 Mcells/s (runs/grade-120-bench.rst)
     - closed
   * - G2
     - With release 1.2's pacing interval of 19,207 at 8.33 ns every port
       is paced 13% over the OC-12 rate. The paced run measures 12.80
       Mcells/s and passes its lower bound of 11.30 alone.
     - serious
     - The interval is derived from the OC-12 cell time of the
       specification (21,743 at 8.33 ns), and the paced run also fails above 11.35
       Mcells/s, as the limit's goal does.
     - paced run at 11.308 Mcells/s, and the probe that programs 19,207 and fails above 11.35 (runs/grade-120-bench.rst)
     - closed
   * - G3
     - The grade's constraints, modes or flow settings are read by a
       released level's build or sign-off, so that release 1.0, 1.1 or
       1.2 no longer rebuilds to its released DEF.
     - serious
     - The grade's constraints, flow settings, hooks and modes stand in
       folders and files of their own, the shared sign-off file holds no
       modes, and each level's stamps name only its own inputs.
     - the release run of release 1.3: the four released levels' final DEFs are byte for byte those of release 1.2's run, and their hand-off views too but for date stamps (runs/signoff-release-1.3.rst)
     - closed
   * - G4
     - A metal-only stage takes spares by distance and load count alone.
       Release 1.2's stage loaded ``free_count[1]`` and a released path
       lost 366 ps without any check of the stage failing.
     - minor
     - ``make eco-slack-check`` times the level before and after the
       stage and fails when a released path through a touched net loses
       more than 0.100 ns, naming the net. Release 1.2 fails it, its known
       result, and later metal levels run it in their sign-off.
     - make ECO=pool_empty eco-slack-check (fails on 29 nets, free_count[1] among them) and eco-slack-check-broken (runs/eco-slack-check.rst)
     - closed
   * - G5
     - The SRAM read paths start near -0.1 ns at 8.33 ns. If three
       different fixes miss the period, the grade would still be released
       on a passing run with the target relaxed.
     - serious
     - The grade's limits are locked at 8.33 ns. A miss after three
       attempts stays in the pending list with its best figure, and the
       grade's sign-off ends SIGNOFF OPEN without ``--release``.
     - the grade's whole sign-off run (the period was met by the SRAM clock plan, runs/grade-120-closure.rst)
     - closed
   * - G6
     - A chain's tail that the reset clears can still load an unwritten
       FIFO entry once traffic runs. On the first routed grade
       ``scan_out[0]`` was unknown in the four-state reset check.
     - minor
     - The grade's stitch also asks that a tail's input come only from
       cleared flops, ports and constants.
     - the reset check of the grade's routed netlist at 8.33 ns
     - closed
   * - G7
     - SRAM clock pins moved onto an upper tree net break the kit's fanout
       limit of 8 (14 loads on one net).
     - minor
     - Each SRAM gets a buffer of its own on a net with room for it, and
       the tree is built without the SRAMs.
     - the sign-off electrical check of the grade
     - closed

Low-power respin
----------------

The respin of release 1.2 for low power (release 1.4) was reviewed in the same
way before its design work. L6 to L11 were found by the respin's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - About 42% of the workload run is connection setup with the engine
       held. Gating the units only while the engine is held would take
       about 4 mW off a whole-run figure and nothing off a switch in
       service.
     - serious
     - The power goals hold on the run's steady traffic, 341,100 to
       510,800 ns, where release 1.2 draws 76.78 mW, 31.35 mW of it in
       the core.
     - the power check of release 1.2's layout with the respin's limits (76.78 and 31.35 mW, both above their goals) and the respin's whole sign-off (runs/lp-power.rst)
     - closed
   * - L2
     - With the power run's mode, corner and window in the level's own
       configuration, the slow corner alone would lower the figure.
     - serious
     - The ``[power]`` table is in the locked limits.
     - ``signoff lock`` and the power check's notes (window 341,100 to 510,800 ns, typical corner)
     - closed
   * - L3
     - A gate held open cannot show the saving, and with the hold
       multiplexers gone a gate that never opens breaks the function.
     - serious
     - One gate of each kind of enable is held low in a copy of the RTL,
       and the bench must fail. The saving is shown by the power table by
       unit and register group before and after.
     - make RESPIN=lp gate-probes and gate-probes-broken (runs/lp-gate-probes.rst), runs/lp-power.rst
     - closed
   * - L4
     - Release 1.0 routed at 51.6%, and gating removes about 2,000 hold
       multiplexers in an outline that the pads fix, so the band of 53%
       within 1.5 points fails.
     - serious
     - Utilization is a result in the respin, held to the upper bound of
       54.5% alone, with the reason in the plan. No cell is added.
     - the routed floorplan check of the respin (49.3%) and its broken case at 43%
     - closed
   * - L5
     - Before the tree is built ``core_clk`` is one net driven by its pad,
       so its switching is booked to the pads.
     - serious
     - Power is judged from the sign-off power check on routed layouts.
     - runs/lp-power.rst
     - closed
   * - L6
     - In a simulation that applies an asynchronous reset only at its
       edge, a reset that is asserted from the start never reaches a
       gated register whose gate stays shut. The sign-off bench failed
       eleven runs (``EFCI_TH`` and ``FREE_LOW`` read zero).
     - serious
     - A gate whose registers have a reset also opens while that reset is
       asserted.
     - the respin's sign-off bench (twelve runs pass)
     - closed
   * - L7
     - On the respin's first placement one chain's core flops were all
       unreset FIFO entries, and the stitch found no tail.
     - minor
     - The stitch ends such a chain on the nearest earlier flop of another
       clock with the same edge, behind a lockup latch. Levels that met
       the rules before are unchanged.
     - the respin's layout, and release 1.0 and the grade rebuilt to their released final DEFs
     - closed
   * - L8
     - The bench's count of held buffers read a field of a null handle
       under the simulator's expression coverage (reset_soft).
     - minor
     - The test is nested (a bench line of the respin's patch).
     - the respin's coverage run
     - closed
   * - L9
     - A departure FIFO write pointer reset before the flush reaches the
       read side (mutant 110) sends a stale descriptor in one hold in
       eighteen, and no earlier run hit that phase.
     - minor
     - reset_soft adds 18 engine holds with nothing to send, spread over
       the ``arr_clk`` phase.
     - reset_soft of the respin's bench (runs/lp-mutants.rst)
     - closed
   * - L10
     - The reset term was first put on every gate. On gates whose
       registers have no reset it does nothing (mutant 24 of the first
       draw survived as equivalent).
     - minor
     - The term stands only on gates whose registers have a reset.
     - the respin's mutant run
     - closed
   * - L11
     - With the gate of ``CNT_DISCARDS`` held low the whole bench passes,
       because the bench accepts any count between the model's bounds and
       the lower bound stays zero.
     - minor
     - None in the respin. The die's bench makes three discards certain
       in reset_soft and checks that the count rises by three (D4).
     - gate probe of ``qm_regs:g_counter[2].u_gate_counter`` (runs/lp-gate-probes.rst, runs/die-bench.rst)
     - open in release 1.4, closed on the die


One die for both clocks
-----------------------

The plan for one die at 106 and 120 MHz (release 1.5) was reviewed in the same
way before its design work. D6 and D7 were found by the die's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 16 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - One ``ID`` at both clocks misleads software that takes its clock
       from bit 4 of the version: at 120 MHz with the 106 MHz values the
       ports pace 13% above OC-12 and ER comes out 13% high.
     - serious
     - ``CORE_CLOCK`` counts core cycles in 1,024 ``arr_clk`` cycles, and
       software takes the clock from it. The interface specification (ID,
       Core clock) and the integration notes say that software reading
       bit 4 must not run on the die.
     - the bench's ``CORE_CLOCK`` checks at 9.43 and 8.33 ns (runs/die-bench.rst)
     - closed
   * - D2
     - A power window named by the bench's own FIGURE lines could be
       printed over the setup or the drain, and a change that slid the
       workload's timeline would move steady traffic out of the window
       unseen.
     - serious
     - Numeric windows at both levels, and locked goals that hold the
       printed window (``steady_from_ns``, ``steady_to_ns``) within one
       slot of each.
     - the goals check of both levels; an ``AVG_INTERVAL`` write in the workload moves the window by 30 slots (runs/die-bench.rst)
     - closed
   * - D3
     - The scan stitch connects each chain's tail to its pad after
       synthesis, so an AND in the RTL would be gone and the pads would
       still switch in operation.
     - serious
     - The stitch places an AND with ``test_mode`` in front of each
       ``scan_out`` pad and checks it as it traces the chains.
     - ``make scan-out-low`` on the final netlist, and scan shift through the gates
     - closed
   * - D4
     - The design file's twelve runs leave no room for a new run.
     - minor
     - The discard case goes into reset_soft, the ``CORE_CLOCK`` checks
       into regmap and reset_pin.
     - the design check (12 runs)
     - closed
   * - D5
     - The plan named two different benches for the 120 MHz level, and the
       grade's lacked the respin's null test and engine holds.
     - minor
     - One bench, the respin's with the die's and the grade's period
       changes, run from a design file at each period.
     - both levels' bench checks
     - closed
   * - D6
     - The meter's ``arr_clk`` counter took the interface reset. After an
       interface hold the first window spanned the hold, and
       ``CORE_CLOCK`` read a wrong count with valid set (959 at 106 MHz,
       1,620 at 120 MHz) for about 10 us.
     - serious
     - The counter takes the interface's pin reset alone.
     - regmap's reads across its interface hold (runs/die-bench.rst)
     - closed
   * - D7
     - Two SRAM taps placed at their SRAMs hung their wires on one trunk
       net and delayed 32 registers below it by 0.2 ns, which made the
       register skew 0.45 ns.
     - minor
     - Each tap buffer stands beside the driver of the net that it taps.
     - the clock report of each layout (runs/die-closure.rst)
     - closed
