Hand-off views, first build and read-back
=========================================

``make handoff`` writes the chip's hand-off views into ``build/handoff`` from the final database
(``6_final.odb``), and ``make handoff-check`` reads each of them back and compares the timing with sign-off's. The
figures below are from the database of commit f370e4e (one pin a port on Metal5), built in ``build/flow`` at 20:32,
with the merged GDS of 20:51, on 2 threads.

Views
-----

============================== ============ ======================================================================
View                           Size         Made by
============================== ============ ======================================================================
``nelson_qm.gds``              92.8 MB      copy of the merged layout with seal ring and fill, the file that
                                            sign-off reads
``nelson_qm.lef``              0.46 MB      ``write_abstract_lef``: 2,280 x 2,280 um outline, 62 signal pins on
                                            Metal5 at the pad cells' pad pins, VDD, VSS, IOVDD and IOVSS on
                                            TopMetal2 at the supply pads' bond pads, 9,587 obstructions on Metal1
                                            to TopMetal2
``nelson_qm.v``                4.6 MB       ``write_verilog`` with the 80 pad cells and the antenna diodes, without
                                            bond pads, corner cells, I/O fillers and fill cells
``nelson_qm_<corner>.spef``    51.8 MB each extraction with the platform's rules, capacitance scaled for
                                            slow_1p08V_125C (1.12), typ_1p20V_25C (1) and fast_1p32V_m40C (0.88)
``nelson_qm_<corner>.lib``     0.14 MB each ``write_timing_model`` in func, one corner a session, 66 pins and 120
                                            arcs
``constraints/``               10 files     the four modes' SDC with the files that they source
============================== ============ ======================================================================

The whole build takes about 25 s after the GDS, and each view is remade only when the content of its inputs
changes (stamps in ``build/handoff_work/stamps``). A second ``make handoff`` on a new GDS alone copied the GDS and
nothing else.

Parasitics
~~~~~~~~~~

The platform's rules file holds one process corner (``DensityRate 1 0``, model 0), so all three SPEF files come from
one extraction. Sign-off makes its slow corner with maximum RC and its fast corner with minimum RC from that one
model by the SPEF's capacitance unit, ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` in its files of this run, with
resistance unchanged. The hand-off files are made the same way, and differ only in that line.

In this first build the SPEF came from the layout tool's extraction of its final database, which needed two choices
that a plain extraction lacks. The database carried a tenth of the technology LEF's via resistance (2 ohm for Via1
to Via4, 0.4 for TopVia1 and 0.22 for TopVia2), left by the platform's wire estimates, so the script set each cut layer
back to its LEF value (20, 4 and 2.2 ohm). On a three-pin net of the layout of 19:58 this moved the total resistance
from 8.6 to 62.6 ohm, against 62.8 in sign-off's SPEF. It also wrote only nets with routed metal, 31,200 of the
31,262 extracted, because at the 62 ports, where the pad cell's pad pin meets the bond pad by abutment, that
extraction priced the two cells' pin and obstruction shapes as wire, about 1.6 pF a port, which cost 1.7 to 3.1 ns
of worst setup in a first trial. Since release 1.1 the hand-off SPEF is extracted by OpenROAD from the signed-off DEF,
as sign-off's is, which needs neither choice (runs/handoff-spef.rst).

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own from the routed database, the corner's Liberty and the corner's
hand-off SPEF, in func. Its constraints are a copy of ``constraints/`` with ``set_driving_cell`` taken out, so that no
board driver is built into the arcs. The clock-to-output arc from ``arr_clk`` to ``dep_frame`` at the smallest slew
and load is 5.21 ns slow, 3.16 ns typical and 2.16 ns fast, which shows that no corner took another's clock. A slow
model of the layout of 20:13 loaded in OpenSTA and timed a board netlist around the chip (tried once by hand), but
OpenSTA's ``report_lib_cell`` stops with a segmentation fault at the model's first clock tree path arc, so the check
reports the models in the layout tool.

Read-back
---------

``make handoff-check`` runs ``scripts/handoff_check.py``, which runs ``flow/handoff_check.tcl`` once a view:

- the netlist with each corner's SPEF and each mode's SDC, in OpenSTA as in sign-off, 12 sessions. Every loaded net
  that is not a port net must carry parasitics, no SPEF line may miss the netlist, and the worst setup and hold
  slack (recovery and removal aside, as in sign-off's figures) must lie within 25 ps of sign-off's. The layout
  tool's own timer gave up to 36 ps less reconvergence credit than OpenSTA on the forwarded ``dep_clk`` paths, so
  it is not used here;
- the LEF in a fresh session after the technology LEF: outline equal to the die, one pin for each port of the
  netlist with its direction and a shape, the four supply pins, obstructions, and an END LIBRARY line;
- each Liberty in a fresh session with ``report_lib_cell``: the netlist's ports with their directions, the setup,
  hold and clock-to-output arcs of the arrival bus, departure bus, ``dep_clk``, SPI and ``irq``, the library's
  voltage and temperature of its corner, and clock-to-output falling from slow to fast;
- the GDS: the same bytes as the merged layout, no older than the final database, one top cell ``nelson_qm``.

The reference is a whole sign-off run when its ``report.json`` is newer than the DEF, and otherwise a run of the
slack check alone (``signoff run signoff/nelson_qm.toml -j 2 --only slack --out build/signoff/handoff_slack``, 4 min).
Either report must name the DEF that the final database wrote, by its hash.

Results against ``build/signoff/handoff_slack`` (PASS, 84 of 84 items), worst over the three corners, in ns:

======== ========= ========== ======== ==========
Mode     Setup     Sign-off   Hold     Sign-off
======== ========= ========== ======== ==========
func     0.982     0.983      0.047    0.043
bist     0.982     0.983      0.047    0.043
shift    0.996     0.996      0.047    0.043
capture  0.996     0.996      0.047    0.043
======== ========= ========== ======== ==========

Of the 24 figures (two checks, four modes, three corners) the largest differences are 5.1 ps of setup and 8.8 ps of
hold::

  setup func     typ_1p20V_25C      1.3095   1.3146 -0.0051
  hold  func     slow_1p08V_125C    0.2008   0.1920 +0.0088
  hold  func     typ_1p20V_25C      0.0982   0.0938 +0.0044
  hold  func     fast_1p32V_m40C    0.0469   0.0431 +0.0038
  handoff_check: PASS

The check took 3 min 9 s.

Tolerance
~~~~~~~~~

Setup and hold must each agree within 25 ps. With sign-off's own SPEF in place of the hand-off's, the same OpenSTA
sessions on the hand-off netlist and SDC gave sign-off's figures to 0.1 ps (func at typical and fast, shift at slow,
setup and hold), so the netlist, the constraints and the timer agree, and what is left comes from the two
extractions. They share the rules and the via resistance but not the engine, and differ by 9 ps at most here. The
tolerance is about three times that, and far below what a wrong view does:

=================================================== ====================================
Wrong view                                          Largest difference from sign-off
=================================================== ====================================
nominal parasitics at the slow corner               +157 ps of setup, shift and capture
the fast corner's parasitics at the slow corner     +315 ps of setup, -41 ps of hold
shift's constraints in place of func's              +2.76 ns of setup at typical
the typical SPEF of the layout of 19:58             -224 ps of hold at typical
=================================================== ====================================

The first build wrote the nominal extraction at every corner. Its read-back agreed with sign-off at the typical corner
within 5 ps, but missed it at the slow corner by 157 ps on the ``spi_miso`` output path, whose two ``sg13g2_buf_1``
stages drive long wires, and at the fast corner by 35 ps. The stale SPEF also left 28,861 loaded nets without
parasitics and 110,044 SPEF lines that miss the netlist.

Broken case
-----------

``make handoff-check-broken`` builds ``build/handoff_work/broken`` from the views, with the LEF, the typical model
and the fast SPEF cut to half their length, the fast model left out, the fast SPEF in place of the slow one, and
shift's constraints in place of func's. The check fails with 18 faults, among them each planted one::

  FAIL missing view build/handoff_work/broken/nelson_qm_fast_1p32V_m40C.lib
  FAIL abstract: the view does not load, ...
  FAIL abstract: build/handoff_work/broken/nelson_qm.lef does not end with END LIBRARY
  FAIL model typ_1p20V_25C: the view does not load, ...
  FAIL setup func typ_1p20V_25C: 4.072 ns against sign-off's 1.315 ns, off by +2.758 ns
  FAIL timing shift fast_1p32V_m40C: a view does not load, Error: 1670 ... spef line 964359, syntax error
  FAIL setup shift slow_1p08V_125C: 1.311 ns against sign-off's 0.996 ns, off by +0.315 ns
  FAIL hold shift slow_1p08V_125C: 0.150 ns against sign-off's 0.192 ns, off by -0.041 ns
  handoff_check: FAIL, 18 faults

The target passes only if the check fails and a line is found for each planted fault. A SPEF of the layout of 19:58
in place of the typical one was tried once by hand and failed as the table above shows. Before the DEF copy caught
up with the database, the check also failed on ``nelson_qm.final.def is not the final database's 6_final.def`` and on
a merged GDS older than the database, as it should.

Not checked
-----------

The models are written in func only, and they were not compared with flat timing of the netlist. The GDS is checked
for identity and its top cell, not read against the LEF. The LEF carries the layout tool's antenna areas for the
pins, which nothing here reads. The slow and fast SPEF corners scale capacitance alone, as sign-off's do, because the
rules give one model.

Commands, each run with ``-o`` on ``6_final.odb``, ``nelson_qm.gds`` and ``nelson_qm.final.def`` (the report's
target without the last), so that make took the layout in ``build/flow`` as it stood::

  make handoff LAYOUT_THREADS=2
  make build/signoff/handoff_slack/report.json LAYOUT_THREADS=2
  make handoff-check LAYOUT_THREADS=2
  make handoff-check-broken LAYOUT_THREADS=2
  make pads LAYOUT_THREADS=2
