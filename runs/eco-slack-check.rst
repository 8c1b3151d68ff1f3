Slack check of a metal-only ECO stage
=====================================

Release 1.2 was made by a metal-only stage, ``flow/eco_pool_empty.tcl``, that wired spare
cells of the spare base into new logic. The stage chose each spare by distance and each
buffered copy by load count, and never looked at timing. The driver of
``u_core/u_engine/free_count[1]``, an ``sdfrbpq_1``, took a load of the empty detect about
300 um away, and release 1.1's watermark comparator from that flop lost setup slack at the
slow corner (runs/eco-pool-empty.rst). ``make eco-slack-check`` guards the next metal change
against such losses on paths that were already signed off.

The check
---------

``make ECO=NAME eco-slack-check`` reads the stage's report, ``eco_report.txt`` of the level,
and times the start level and the ECO level from their final databases with their hand-off
SPEF files, which are extracted from the final DEF as sign-off extracts it. Each corner is
timed in a session of its own in func (``constraints/func.sdc``, clocks propagated), the slow
corner for setup with the slow libraries and the fast corner for hold with the fast ones, as
``stage-timing`` does. The work is done by ``scripts/eco_slack.py`` and
``scripts/eco_slack.tcl`` through the layout tool's shell, with four threads.

========================== ======================================= ==========================================
Variable                   Default                                 Meaning
========================== ======================================= ==========================================
``ECO``                    (required)                              the ECO level whose stage is checked
``ECO_SLACK_BOUND_NS``     0.100                                   largest loss of slack allowed on a path
``ECO_SLACK_START``        the level that the stage starts from    a level folder under ``build/``
``ECO_SLACK_OUT``          ``$(CHECK_DIR)/eco_slack``              reports, logs and path lists
========================== ======================================= ==========================================

A touched net is one that the stage joined a pin to or took a pin from. The report names
them in its ``net:`` lines and the spare cells that it used in its ``used:`` lines. Every
other line of the report must be one that the metal-only stage writes, and the counts of
``nets changed`` and ``cells used`` must match the lists. A net of the report that the start
level does not have was created by the stage and has no released path.

The released paths of a touched net are, in the start level, the worst path to each endpoint
through the net, and for a net of a clock tree the worst path to each endpoint launched by a
register behind it and the worst path into each such register. Setup, recovery and output
checks are taken alike, and so are hold, removal and output hold. In the ECO level each path
is timed again along the same pins. A path whose pins are no longer joined in that order
was rerouted through the change's cells. It is reported as gone, with the slack of the worst
path that now joins its startpoint and endpoint, and is not held to the bound. A path that
is still joined but no longer timed fails the check.

The check fails when any released path loses more than the bound, and names the net, the
number of its paths over the bound, the largest loss, and the worst of those paths with its
endpoint and its slack before and after. The layout tool's full report of that path in the
ECO level goes to ``setup_detail.log`` or ``hold_detail.log``.

The check cannot run, and fails, when an input file is missing, a report line is not
understood, the report names no net, a timing session fails or runs past 30 minutes, or no
released path passes through a touched net. It also fails when the pins of a net differ
between the two levels and the report does not name it, when a net of the report is in
neither level, when a used cell is missing from either level, and when a touched net with
loads has no parasitics in the level's SPEF file (a file of another level).

The bound
---------

A metal change on a signed-off level must leave the released paths as they were signed off,
apart from the load that it adds. In release 1.2 the three released nets that took a single
pin close by (two reset joins within 25 um and a scan link of no extra length) lost 64 to
71 ps on their worst paths. The bound leaves room for such loads and catches long wires and
drivers near their load limit, which the stage should have avoided. It also keeps three
quarters of the spare base's setup margin of +0.394 ns on any path.

Release 1.2 against the spare base
----------------------------------

``make ECO=pool_empty eco-slack-check`` fails, and this is the known result of release 1.2.
The level stays as released, with ``flow/eco_pool_empty.tcl`` unchanged, since sign-off
passed on its absolute slack. The check took 15 s.

Of the 100 nets of the report, 36 were created by the stage and 64 are released. Of those,
33 carry timed paths at the slow corner (7,311 released paths in all) and 31 do not: the 24
tie nets and two scan enable nets are constant in func, and five nets lost every released
path to the change's cells. At the slow corner 29 nets have paths that lose more than
100 ps. At the fast corner no hold path loses more than 27 ps::

    eco_slack: setup: u_core\/u_engine\/free_count\[1\]: 55 released paths lose more than
      0.100 ns, at most 0.421 ns (to u_core/u_regs/free_low[0]$_DFFE_PN0P_/D); the worst ends at
      u_core/u_regs/free_low[5]$_DFFE_PN0P_/D, +0.494 ns before and +0.128 ns after
    ...
    eco_slack nelson_qm_pool_empty: FAIL, 29 findings

The failing path is the one that sign-off reports as the level's worst. Its driver went from
seven loads and 54.8 fF to eight loads and 97.3 fF, and its output slew from 0.357 ns to
0.618 ns::

     8    0.0973    0.6181    0.7774    3.0253 ^ u_core/u_engine/free_count[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    ...
                                        0.1278   slack (MET)

Note that this path lost 366 ps. The 266 ps in the level's record is the difference of the
two levels' worst setup slack, which in the spare base lies on another path
(``u_regs/outstanding_high[4]``, +0.394 ns).

The check names each net as the database has it, with escaped hierarchy and brackets. The
table below drops the escapes. Selected nets at the slow corner, in ns, with the worst path
over the bound (all 64 nets are in ``eco_slack.rpt``):

==================================== ====== ====== ====== ======= ======= =============================================
Net                                  Paths  Over   Loss   Before  After   Endpoint of the worst path
==================================== ====== ====== ====== ======= ======= =============================================
``u_core/u_engine/free_count[1]``    56     55     0.421  +0.494  +0.128  ``u_regs/free_low[5]`` D
``u_core/u_engine/free_count[0]``    57     56     0.382  +1.152  +0.825  ``u_regs/free_low[5]`` D
``u_core/u_engine/free_count[12]``   45     44     0.619  +4.054  +3.490  ``u_regs/free_low[5]`` D
``u_core/u_engine/state[1]``         3,483  3,482  0.386  +2.266  +2.036  ``u_rate/input_count[139]`` D
``eco_wm_clock_2`` (clock leaf)      110    35     0.458  +0.478  +0.361  ``u_regs/outstanding_high[0]`` D
``u_core/u_spi/req_write``           935    474    1.092  +4.455  +4.346  ``u_regs/outstanding_high[0]`` D
``eco_wm_fanout_7``                  39     37     1.113  +3.695  +3.568  ``u_regs/outstanding_high[4]`` D
``u_core/u_regs/mem_wdata1[10]``     4      1      0.179  +5.613  +5.434  ``u_regs/spi_rdata[10]`` D
``net5558`` (``rst_n`` copy)         7      7      0.143  +6.809  +6.666  ``u_spi/req_addr[5]`` RESET_B
``u_core/u_spi/req_addr[1]``         935    3      0.119  +2.092  +1.980  ``u_regs/spi_rdata[13]`` D
``net8843`` (reset)                  926    0      0.071  +3.224  +3.155  ``u_engine/arrival_buffer[1]`` RESET_B
``net8807`` (reset)                  21     0      0.069  +3.942  +3.877  ``u_regs/link_cells[140]`` RESET_B
``u_core/u_bist/cycles[7]`` (scan)   12     0      0.064  +5.347  +5.283  ``u_regs/spi_rdata[7]`` D
==================================== ====== ====== ====== ======= ======= =============================================

The nets of the count and state bits that feed the empty detect, and their buffered copies,
lost 0.28 to 0.62 ns on every released path that is not gone. The largest losses, up to
1.1 ns, are on the SPI read crossings into ``spi_rdata`` under their maximum delay, from the
read decode of release 1.1, whose ``eco_wm_read_zeros`` now drives 50 fF with a 1.34 ns
slew. Paths that the change rerouted through its own cells lost up to 1.9 ns of setup
(``req_write`` to ``spi_rdata[4]``, +5.583 to +3.679 ns) and 0.448 ns on ``irq`` at its pad,
and are listed but not judged.

Passing run
-----------

Release 1.2 timed against itself passes with no loss on any of the 100 nets::

    make ECO=pool_empty eco-slack-check ECO_SLACK_START=build/eco/pool_empty \
      ECO_SLACK_OUT=build/eco/pool_empty/checks/eco_slack/self

    100 nets of the report have the same pins in both levels
    eco_slack nelson_qm_pool_empty: PASS, 0 findings

Release 1.2 is the project's only metal change, so no real change has yet been seen to pass.
``make ECO=spares eco-slack-check`` fails as it should, because the spare stage adds
cells and its report is not understood (1,479 lines).

Broken inputs
-------------

``make ECO=pool_empty eco-slack-check-broken`` runs the check on three broken inputs and
passes when each fails on its fault. The report is edited by
``tests/cases/eco_slack_broken.sed`` to leave out ``free_count[1]``, name a net that neither
level has and add a line of a stage that adds cells. The ECO level is then given the start
level's SPEF files, and then none::

    eco_slack: .../broken/eco_report.txt line 189 is not understood: added: eco_extra_inv sg13g2_inv_1 1186.5 1210.5
    eco_slack: 1 nets changed pins but are not in the report: u_core\/u_engine\/free_count\[1\]
    eco_slack: 1 nets of the report are in neither level: no_such_net
    eco_slack: .../mismatched/work/setup_after.txt: error pe_irq_next has no parasitics in .../mismatched/nelson_qm_slow_1p08V_125C.spef
    eco_slack: missing .../missing/nelson_qm_slow_1p08V_125C.spef
    eco_slack nelson_qm_pool_empty: FAIL, the check cannot run

======================================================== ======== =======================================
Run                                                      Result   Meaning
======================================================== ======== =======================================
``make ECO=pool_empty eco-slack-check``                  FAIL     release 1.2's known result, 29 nets
the same with ``ECO_SLACK_START=build/eco/pool_empty``   PASS     a level against itself
``make ECO=pool_empty eco-slack-check-broken``           pass     the check failed on each broken input
``make ECO=spares eco-slack-check``                      FAIL     not a metal-only stage
======================================================== ======== =======================================

What it does not check
----------------------

- Only func is timed, at the slow corner for setup and the fast corner for hold. The test
  modes and the typical corner are not.
- Of the paths through a net to one endpoint, only the one that was worst in the start level
  is followed, so another startpoint's path to that endpoint can lose more unseen.
- Paths that the change rerouted through its own cells, and paths that it created, are not
  held to the bound. Their absolute slack is sign-off's.
- Nets whose wires the router moved without a change of pins (sign-off counted 109 nets
  rerouted against 100 with changed pins) are not followed, though their coupling can move
  the slack of paths through them.
- A path through several touched nets is counted under each of them.
- The parasitics guard finds a SPEF file that lacks the touched nets, not a stale extraction
  of the same netlist.
- The check reads only the report of the metal-only stage, and it is not part of
  ``make signoff`` or ``make ci``.
