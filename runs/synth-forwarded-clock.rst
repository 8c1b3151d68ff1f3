Forwarded clock latency in synthesis
====================================

Synthesis times ideal clocks, so the generated clock ``dep_clk`` arrives at its output port without the delay of
the pads that carry it. The departure bus was reported 3.8 ns late, and the summary named that bus in place of the
worst core path (log lines in ``tools/excerpts/synth-count.log``).

The synthesis script now gives ``dep_clk`` 4.4 ns of source latency, the delay from the departure flops' clock pins
to the ``dep_clk`` pad that a timing of an early netlist with a lightly loaded ``arr_clk`` showed. The depth-16 netlist,
timed with propagated clocks and the ``func`` constraints at the slow corner, gives 4.2 ns (``dep_clk`` at its pad
6.42 ns after the falling ``arr_clk`` edge, the flops' clock pins at 2.24 ns on an ``arr_clk`` net that has no tree
yet). It also gives the departure bus +1.00 ns of setup and +2.65 ns of hold, against the plan's 1.5 ns and 2.7 ns.

===========================  =======================  =========================
Depth 16, RTL of 0839c42     Without latency          With 4.4 ns
===========================  =======================  =========================
Departure bus slack (ns)     -3.13                    met
Worst core endpoint (ns)     link bank A_BM, -0.97    divider remainder, -1.21
Standard cell area (um2)     472,373                  471,534
===========================  =======================  =========================

The rest of the netlist moved by about 0.2% of cell area, within the change that any edit of the constraints brings. The
4.4 ns figure depends on the pad cells and on the ``dep_clk`` path, and must be measured again if either changes.
