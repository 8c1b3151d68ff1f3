Timed scan shift and stage timing on sign-off's parasitics
==========================================================

``make scan-shift-timed`` simulates every scan chain of the final netlist with SDF at the slow and fast corners, and
``make stage-timing`` times a saved stage in func, shift and capture at both corners. Both took their parasitics from
the layout tool's own extraction of the final database. Sign-off and the hand-off SPEF files take them from
OpenROAD's extraction of the final DEF (runs/handoff-spef.rst), so the simulation and the reports did not time the
parasitics that sign-off times.

Cause
-----

The layout tool's extraction differs from sign-off's in four ways:

- It has no corner, so both SDF files carried the nominal capacitance. Sign-off scales it by 1.12 at the slow corner
  and by 0.88 at the fast one, through the unit of each SPEF file.
- It counts the pad cell and bond pad shapes into the 62 port nets, about 1.6 pF each, which sign-off leaves out. In
  the SDF this put 2.01 ns between ``arr_clk`` and its pad at the slow corner and 0.83 ns at the fast one, on every
  input port.
- It takes the resistance per cut that the platform's wire estimates leave in the database, a tenth of the
  technology LEF's.
- With the same rules it gives 2.4% more capacitance over the chip.

Hold in shift mode is decided at the fast corner, where the missing scale made the old figures optimistic.

Change
------

``flow/write_sdf.tcl`` reads the SPEF file of its corner (``SPEF_IN``) instead of extracting. The Makefile's timed
shift rule passes the level's hand-off SPEF files, ``nelson_qm_slow_1p08V_125C.spef`` for the slow SDF and
``nelson_qm_fast_1p32V_m40C.spef`` for the fast one, and lists them as prerequisites, so that the hand-off rule
extracts them first when the final DEF has changed. ``flow/stage_timing.tcl`` reads ``SPEF_IN`` when the stage is
extracted and the file is given, and ``make stage-timing`` gives it for ``STAGE=6_final`` alone. The stages before it
have no DEF that sign-off extracts and keep what they had, the layout tool's extraction from ``5_1_grt`` to
``5_route`` and the placement estimate before. ``make clock-report`` is unchanged.

Hold slack in shift mode
------------------------

The final database of release 1.0 was timed in the layout tool with the fast corner's libraries, the shift
constraints and propagated clocks, once after the layout tool's extraction as before and once on the hand-off SPEF
file of the fast corner. A third session read the typical corner's file, which holds the same extraction at the
nominal capacitance. Every path below starts at a flop of ``u_core/u_bist`` (``word[1]``, ``word[6]`` or
``element[0]``) and ends at a BIST pin of a link macro. Slack in ns:

======================================== ================= ================== ==================
Endpoint                                 Layout tool's     OpenROAD, nominal  OpenROAD, fast
                                         extraction        capacitance        corner
======================================== ================= ================== ==================
``u_link0/u_mem/A_BIST_ADDR[1]``         0.0816            0.0622             **0.0434**
``u_link3/u_mem/A_BIST_ADDR[6]``         **0.0542**        0.0570             **0.0442**
``u_link3/u_mem/A_BIST_DIN[0]``          **0.0560**        0.0575             **0.0488**
``u_link3/u_mem/A_BIST_DIN[1]``          **0.0560**        0.0577             **0.0489**
``u_link2/u_mem/A_BIST_DIN[15]``         **0.0562**        0.0578             **0.0490**
``u_link2/u_mem/A_BIST_DIN[14]``         **0.0563**        0.0578             0.0490
======================================== ================= ================== ==================

The five worst paths of each of the two runs are set in bold. The worst hold slack in shift mode at the fast corner
falls from 54.2 to 43.4 ps, and the path to ``A_BIST_ADDR[1]`` takes the first place with 38 ps less. Of those 38 ps,
22 ps are in the clock tree, 14 ps in the data path and 2 ps in the macro's hold time::

  before  launch 1.4634  capture 1.6571  pessimism removal -0.1512  slack 0.0816
  after   launch 0.7833  capture 0.9262  pessimism removal -0.0785  slack 0.0434

The nominal column separates the two steps. The corner's scale takes 9 to 19 ps from every path, and the change of
extraction at nominal capacitance moves them by -19 to +3 ps. The latencies fall by about 0.7 ns, mostly because the
pad shapes leave the clock port net, and every path sees that on launch and capture alike. OpenSTA on the routed
netlist and the same SPEF file gave a worst hold slack of 0.0431 ns and the same five paths within 0.3 ps. The ECO
level ``watermarks`` gives the same five paths, 0.0542 ns before and 0.0434 ns after.

Timed scan shift
----------------

Summed over the chip, the cell delays of the slow SDF rose by 2.4% and those of the fast SDF fell by 4.1%. The wire
arcs inside the core are 1.2 ps slower at the median at both corners although the fast corner has less capacitance,
which points to the resistance per cut. The port nets lost the pad shapes (``arr_clk`` to its pad 0.23 ns at the slow
corner, 0.10 ns at the fast one). Both runs on the same release 1.0 build:

==================  ======  ===============  =========  ==========  ==========  ======
SDF parasitics      Corner  Cells annotated  Not        Start-up    Shift       Result
                                             applied    violations  violations
==================  ======  ===============  =========  ==========  ==========  ======
layout tool's       slow    30,454           72         70          0           pass
layout tool's       fast    30,454           72         35          0           pass
hand-off SPEF       slow    30,454           72         59          0           pass
hand-off SPEF       fast    30,454           72         38          0           pass
==================  ======  ===============  =========  ==========  ==========  ======

Every chain shifted its 1,511 or 1,512 bits unchanged in each run, for example at the fast corner after the change::

  SCAN SHIFT PASS
  sdf annotation: cells 30454, not found 0, wrong cell 0, entries not applied 72, unparsed 0
  timing checks: 0 violations from the first shift edge on, 38 at start-up
  scan_shift fast: pass

``make scan-shift-timed ECO=watermarks`` passed at both corners on the new SDF, with 30,700 cells annotated, 72
entries not applied, no violation in the shift and 51 (slow) and 50 (fast) at start-up. Its hand-off SPEF files were
extracted by the same run.

``make scan-shift-timed-broken`` still failed on each planted fault, with chains 0 and 3 shifting::

  chain 1: 1480 flops, 753 of 1512 bits wrong, first at bit 0 (x for 1)
  chain 2: 1480 flops, 757 of 1512 bits wrong, first at bit 2 (x for 1)
  timing checks: 1348 violations from the first shift edge on, 38 at start-up
  violation: hold at 12002.011 ns on scan_shift_tb.dut.u_core/u_regs/link_cells[156]$_DFFE_PN0P_

Stage timing
------------

The commands of ``make stage-timing`` for the final stage of release 1.0 were run with the reports in the check
folder, with the earlier script and with the new one. Worst slack in ns:

=======  ======  =================  =================  ================  ================
Mode     Corner  Setup, before      Setup, after       Hold, before      Hold, after
=======  ======  =================  =================  ================  ================
func     slow    -0.622             0.983              0.171             0.192
shift    slow    -2.274             0.996              0.171             0.192
capture  slow    -2.274             0.996              0.171             0.192
func     fast    1.842              1.422              0.054             0.043
shift    fast    4.210              5.643              0.054             0.043
capture  fast    4.210              5.643              0.054             0.043
=======  ======  =================  =================  ================  ================

The setup failures before the change were output ports (``arr_hold`` in func, ``spi_miso`` in shift and capture),
which carried the pad shapes twice. On ``spi_miso`` the clock came in 3.0 ns later through the ``core_clk`` port net,
and the output pad took 0.3 ns longer to drive its own port net. ``STAGE=5_route`` still gives the figures of the
before columns.

Not run
-------

Sign-off was not run, and the SDF was not compared with a delay file of sign-off's. The hold table comes from timer
sessions on the final database and was not checked against a sign-off report. ``make stage-timing`` itself was not
run, because it writes its reports into the flow folder, and neither was ``make clock-report``. The typical corner,
the bist mode and the broken case of the ECO level were not run. The bond pad metal of the port nets is now left out
of the simulation, as it is in sign-off, and the board's drive and load on each port come from the environment
constraints alone.
