Pad timing margins
==================

The release sign-off run passed every port path but gives no margin for a single bus. ``flow/pad_margins.tcl`` reads
the layout with one corner's parasitics and the ``func`` constraints, and prints the worst setup and hold slack of
each bus at the pads with the port that gives it. Every port of a bus must have a setup and a hold path of its own,
or the script names the port and exits with an error, so an unconstrained port cannot pass as a margin. ``make
pad-margins`` runs it at the slow and the fast corner, one corner a session, because with both loaded the forwarded
``dep_clk`` takes its latency from the other corner.

The departure bus leaves ``u_dep_tx`` on the rising edge of ``arr_clk``. Its output delays (3.0 ns max, -1.5 ns min)
refer to ``dep_clk``, the generated clock at its own output pad, so the reference edge carries the latency of the
``arr_clk`` tree, ``u_dep_clk_inv`` and the 10 pF pad. Setup is checked at the next rising edge of ``dep_clk``,
5 ns after the launch, and hold at the rising edge 5 ns before it. The valid time before the edge is the setup slack
plus 3.0 ns and the valid time after it the hold slack plus 1.5 ns, both with the derates applied and the clock
uncertainty (0.3 and 0.05 ns) still in hand. The script reads both requirements from the output delay line of the
worst path.

Results
-------

All figures come from a clean clone of the release commit 1c61cce, timed in OpenSTA with the hand-off netlist
(``build/handoff/nelson_qm.v``) and sign-off's parasitics (``build/signoff/nelson_qm/parasitics``)::

  pad margins in func, slow_1p08V_125C.spef, nelson_qm.v, in ns
  group         setup  at                 hold  at               valid   valid
                                                                before   after
  departure    +1.041  dep_frame        +2.475  dep_data[12]     4.041   3.975
  arrival      +2.045  arr_data[15]     +0.732  arr_data[1]
  spi_miso     +6.310  spi_miso        +28.928  spi_miso
  arr_hold     +1.480  arr_hold         +4.395  arr_hold

  pad margins in func, fast_1p32V_m40C.spef, nelson_qm.v, in ns
  group         setup  at                 hold  at               valid   valid
                                                                before   after
  departure    +1.443  dep_frame        +2.757  dep_data[1]      4.443   4.257
  arrival      +2.442  arr_data[15]     +1.164  arr_data[1]
  spi_miso    +10.641  spi_miso        +25.144  spi_miso
  arr_hold     +5.198  arr_hold         +0.931  arr_hold

The worst departure paths at the slow corner, from the report's path section::

  departure, worst setup path (dep_frame)
             7.1742   data arrival time
   0.0000   11.2905 ^ dep_clk (out)
  -0.3000   10.9905   clock uncertainty
   0.2245   11.2150   clock reconvergence pessimism
  -3.0000    8.2150   output external delay
             1.0408   slack (MET)
  departure, worst hold path (dep_data[12])
            15.8482   data arrival time
   0.0000   12.0309 ^ dep_clk (out)
   0.0500   12.0809   clock uncertainty
  -0.2076   11.8733   clock reconvergence pessimism
   1.5000   13.3733   output external delay
             2.4749   slack (MET)

The smallest margins of the other buses are hold, ``arr_data[1]`` at the slow corner and ``arr_hold`` at the fast
corner::

  arrival, worst hold path (arr_data[1], slow)
   1.5000    1.5000 ^ input external delay
             2.6062   data arrival time
  -0.2418    1.8745   library hold time
             0.7317   slack (MET)
  arr_hold, worst hold path (fast)
             1.9815   data arrival time
   1.0000    1.0500   output external delay
             0.9315   slack (MET)

Agreement with sign-off
-----------------------

Sign-off's ``timing/func/slow_1p08V_125C`` and ``fast_1p32V_m40C`` reports (``setup.rpt`` and ``hold.rpt``) list 32
paths at these ports: the five worst of the departure bus for setup and for hold, four (slow) or five (fast) of the
arrival bus for setup, ``arr_hold`` for setup at the slow corner and ``spi_miso`` for setup at both. Each agrees with
this run to the fourth decimal. Sign-off's timing facts of the same sessions hold the slack of every endpoint, and a
session set up as the script but listing every port agrees exactly with all 144 port figures (36 ports, setup and
hold, both corners).

Two other readings of the same layout differ. The flow's own netlist (``6_final.v``) leaves out the ten antenna
diodes, and the arrival bus then differs by up to 6 ps. The layout tool's shell on ``6_final.odb`` (``PAD_DB``) gives
the departure bus 55 to 60 ps less at the slow corner and 21 ps less at the fast corner, and the other buses within
4 ps. On that bus the launch takes the rising edge of ``arr_clk`` and ``dep_clk`` its falling edge through the same
buffers, and the two timers credit the pessimism of that common path differently (0.225 ns in OpenSTA and 0.164 ns
in the layout tool on the ``dep_frame`` path). The target therefore times the hand-off netlist in OpenSTA unless
``PAD_DB`` is given.

============================= ====== ================ ============ =========================
Path                          Corner Sign-off report  This run     Layout tool, database
============================= ====== ================ ============ =========================
setup ``dep_frame``           slow   +1.0408 ns       +1.0408 ns   +0.9867 ns
hold ``dep_data[12]``         slow   +2.4749 ns       +2.4749 ns   +2.4151 ns
setup ``arr_data[15]``        slow   +2.0446 ns       +2.0446 ns   +2.0450 ns
setup ``arr_hold``            slow   +1.4801 ns       +1.4801 ns   +1.4824 ns
setup ``spi_miso``            slow   +6.3099 ns       +6.3099 ns   +6.3100 ns
setup ``dep_frame``           fast   +1.4428 ns       +1.4428 ns   +1.4225 ns
hold ``dep_data[1]``          fast   +2.7573 ns       +2.7573 ns   +2.7366 ns
setup ``arr_data[15]``        fast   +2.4424 ns       +2.4424 ns   +2.4430 ns
============================= ====== ================ ============ =========================

Broken case
-----------

``make pad-margins-broken`` copies the constraints, drops the two output delay lines of the departure bus and the
hold budget of ``spi_miso``, cuts the paths from ``arr_data[7]`` with a false path, and times the slow corner. The
script exits 1 and names each of the 37 missing checks, for example::

  pad margins: departure: dep_data[0] has no setup path
  pad margins: departure: dep_frame has no hold path
  pad margins: arrival: arr_data[7] has no setup path
  pad margins: spi_miso: spi_miso has no hold path

Its table shows ``none`` for the departure bus and for the hold of ``spi_miso``. The arrival bus keeps a figure
from its other ports there, but the exit status fails the run. The broken case was seen to fail with both readers,
the netlist in OpenSTA and the database in the layout tool's shell.

Commands, with the inputs taken from the release clone and ``PAD_OUT`` set to a scratch folder::

  make pad-margins pad-margins-broken PAD_NETLIST=build/handoff/nelson_qm.v \
    PAD_PARASITICS=build/signoff/nelson_qm/parasitics
  make pad-margins pad-margins-broken PAD_DB=build/flow/results/ihp-sg13g2/nelson_qm/base/6_final.odb \
    PAD_PARASITICS=build/signoff/nelson_qm/parasitics

Not checked: the typical corner, the bist mode (whose ports are timed as in func) and the test modes, whose port
budgets are the tester's. The margins of the other ports (``irq``, ``scan_out``, the asynchronous inputs) were not
tabulated.
