Active-list links through a stale tail register
===============================================

Fault
-----

Each port keeps its active connections in a list: a head and a tail register per port in ``qm_scheduler`` and a
next pointer per connection in the act table. When a connection becomes active, or is requeued after a departure,
the engine writes its number as the next pointer of the port's tail in cycle 6 or 7 of the slot. In releases 1.0 to
1.4 and in the die before the mend, that write also went out when the port's list was empty, to whatever connection
the port's tail register still named. After ``rst_n`` every tail register names connection 0, and after a port move
across a hold a tail register can name a connection that now sits in another port's list. Neither a hold nor the
sweep clears the tail registers.

With connection 0 and connection 50 on port 4 and connection 896 on port 0, the first cell of 896 rewrote the next
pointer of connection 0, so port 4's list ran from 0 into 896, lost 50, and port 4 sent departures of 896 with
buffers that were never queued there. The engine's assertion that no connection departs at depth zero fired at the
same departure.

Mend
----

``eco/die/list_link.patch`` gives the scheduler an output ``list_write``, the insert of cycle 6 or 7 while the
port's list has connections, and the act table's link write takes that as its enable in place of the insert alone.
A list that is empty takes the new connection as head and tail without a link write, as before. Nothing else
changes. The die's RTL went through synthesis, layout and both sign-offs again.

Test
----

``eco/die/list_link_bench.patch`` puts five list rounds at the start of the die's same_slot run, right after the
power-up reset: the case above after the power-up reset and after a pin reset in traffic, and three connections
on three ports with two of them moved across an engine hold, an interface hold and a BIST (the rows written again
under an engine hold after the march). Each round sends its cells one a slot with every ``port_ready`` low, then
opens the ports. Every departure must leave on its connection's port as that connection's next buffer in arrival
order, each port must send the order that its list gives, and no cell may stay behind. The rounds share the
same_slot run because the sign-off command takes at most twelve bench runs, and the bench already has twelve. A
thirteenth run failed the sign-off's design check (``13 runs (at most 12)``). The workload run is unchanged.

``make list-links-unmended RESPIN=die`` applies ``tests/cases/list_link_unmended.patch`` (the mend reversed) to a
copy of the die's source, runs same_slot, and passes only if the run fails with these two lines among its errors
(8.33 ns, the 9.43 ns run prints the same at 65,676.4 and 165,896.4 ns):

::

    ERROR 61898.5 ns: power-up: buffer 6 of connection 896 left on port 4, the connection is on port 0 (3 of 6 departures wrong)
    ERROR 157478.5 ns: engine hold: buffer 7 of connection 3 left on port 5, the connection is on port 2 (3 of 6 departures wrong)

Every round fails on its own on the unmended RTL (interface hold: connection 700 on port 3 in place of 7, BIST:
connection 401 on port 6 in place of 5, pin reset: as the power-up round), and the run ends with ``BENCH FAIL 21
errors in run same_slot``. On the mended RTL every round passes at both clocks, for example::

    list_links power-up, port 0 sent 896 896, port 4 sent 0 50 0 50
    list_links engine hold, port 2 sent 3 3 3, port 5 sent 130 261 130 261 130
    list_links BIST, port 5 sent 401 401 401, port 6 sent 802 99 802 99 802

The unmended run was made with the project's simulator through ``scripts/bench_probe.py``, not inside the sign-off
command's bench. The rounds send data cells only, without pacing and with every limit at 4,095.

Layout and sign-off
-------------------

The mend changes the netlist, so the die was laid out again from synthesis by the same scripts (no ECO on the routed
database). The figures before the mend come from the sign-offs on the release build of ee5eebb, those after it
from the two sign-offs with ``--record`` on the layout of d821519 (rows in runs/signoff.csv). The release run is in
runs/signoff-release-1.5.rst.

============================================ =============================== ===============================
Figure                                       Before the mend                 After the mend
============================================ =============================== ===============================
cells, synthesized / placed (sign-off)       20,217 / 26,323                 20,303 / 26,417
utilization, routed                          49.4%                           49.5%
setup slack, slow, 8.33 ns (SRAM read)       +0.555 ns                       +0.521 ns
setup slack, slow, 9.43 ns (worst endpoint)  +1.045 ns (``dep_data``)        +1.158 ns (``dep_data[3]``)
hold slack, fast                             +0.089 ns                       +0.091 ns
power, 9.43 ns window (core)                 57.13 mW (11.69 mW)             57.04 mW (11.61 mW)
power, 8.33 ns window (core)                 63.32 mW (13.07 mW)             63.20 mW (12.96 mW)
IR drop, 9.43 / 8.33 ns                      0.087% / 0.098%                 0.078% / 0.086%
scan chains                                  1,496 / 1,497 / 1,497 / 1,497   1,496 / 1,497 / 1,497 / 1,497
coverage, lines / branches                   99.5% / 99.2%                   99.5% / 99.2%
mutants caught, all / control                26 of 30 / 18 of 20             26 of 30 / 18 of 20
============================================ =============================== ===============================

Both levels gave SIGNOFF PASS with 30 checks in their ``--record`` runs (record does not apply in such a run), and
every own check passed at each clock: the reset check on the RTL, the synthesized and the final netlist, the scan
shift with zero delay and with SDF at the slow and fast corners, the routed floorplan check, the hand-off views with
their read-back and ``scan-out-low``. The mutant draw and its six survivors are the same as before the mend, so the
list rounds caught no survivor of the draw. No ECO or repair stage was needed on the routed layout.
