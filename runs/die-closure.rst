Timing closure of the die at 8.33 ns
====================================

The die's RTL (release 1.4's with ``eco/die/die.patch``) was synthesized at 8.33 ns with the grade's constraints
and laid out by release 1.0's flow with ``flow/die`` in ``build/respin/die`` (``make global-route RESPIN=die``,
then ``make gds final-def RESPIN=die``). Each layout was judged at global route with ``make stage-timing`` and
``make clock-report``, and the routed one with partial sign-off runs (``--only slack,clocks,electrical,power,ir``)
at each clock. Every run below met the period, so the three attempts went into the register skew.

Attempts
--------

=============================================== ============== ============== ============== ==============
Figure                                          First layout   Taps moved     Final          Plan
=============================================== ============== ============== ============== ==============
setup, func, slow, global route                 +0.597 ns      +0.543 ns      +0.530 ns
hold, func, fast, global route                  +0.100 ns      +0.100 ns      +0.100 ns
setup, slow, routed (sign-off at 8.33 ns)       +0.457 ns                     +0.555 ns      about -0.05
                                                                                             before taps
hold, routed (sign-off)                         +0.060 ns                     +0.089 ns
register skew, slow, global route               0.390 ns       0.243 ns
register skew, slow / fast, routed              0.452 / 0.186  0.290 / 0.121  0.208 / 0.092
SRAM clocks against registers, slow, routed     0.57 ns early  0.60 ns early  0.53 ns early  about 0.6
core_clk tree buffers                           1,140          1,140          1,219
=============================================== ============== ============== ============== ==============

First layout. The SRAM taps of the grade, placed at the SRAM clock pins, and taken above every clock gate. Setup
met at global route with +0.597 ns. The register skew was 0.452 ns routed, against the respin's 0.308 ns. A dump of
every ``core_clk`` register's arrival at the slow corner put 4,610 registers between 1.942 and 2.19 ns, and the
32 output registers of ``u_link0`` and ``u_link1`` at 2.34 to 2.39 ns, behind gates that arrived at 1.82 ns, the
latest of the 146 gates. The taps of both SRAMs hung on the trunk net ``clknet_7_0__f__00276_``, four levels above
the registers' leaves, and carried their wires across to the SRAMs on that net. A run with the tree builder's skew
limit at 0.15 ns in place of 0.3 ns built the same tree (the builder kept 216 ps back for routing, more than the
limit) and was not kept.

Taps moved. The same placement with each tap buffer placed beside the driver of the net that it taps, so that the
wire to the SRAM is the tap's own load. At global route the register skew fell from 0.390 to 0.243 ns and setup
went from +0.597 to +0.543 ns. Routed, the skew was 0.290 ns, with the ``u_link0`` and ``u_link1`` output registers
still the latest at 2.18 to 2.23 ns.

Final. The RTL's meter fix (the window counter on the interface's pin reset, runs/die-bench.rst) changed the
netlist, and the whole flow ran again from synthesis with the moved taps and the default thread counts that the
release builds use. The first two layouts were placed with eight threads. The register skew came out at 0.208 ns
at the slow corner, near release 1.2's 0.190 ns, with 1,219 tree buffers against 1,140.

No violation was left on the routed layout at either clock, so no repair stage on the routed database was needed.

Routed result
-------------

============================================ ========================== ==========================
Figure                                       Die                        Release 1.4 (respin)
============================================ ========================== ==========================
core period of the layout                    8.33 ns                    9.43 ns
worst setup, slow, 8.33 ns (lp120)           +0.555 ns                  (not timed at 8.33 ns)
worst setup, slow, 9.43 ns (lp106)           +1.045 ns                  +1.013 ns (func)
worst hold, fast                             +0.089 ns                  +0.059 ns
core_clk registers, slow                     1.933 to 2.141 ns          1.878 to 2.187 ns
core_clk registers, fast                     0.833 to 0.925 ns          0.811 to 0.935 ns
clock gates, slow                            1.132 to 1.584 ns, 0.568   0.572 ns ahead
                                             ns ahead of the registers
SRAM A_CLK, slow                             1.415 to 1.542 ns          balanced with the registers
power, steady traffic, 106 MHz window        57.13 mW                   56.90 mW
power, steady traffic, 120 MHz window        63.32 mW (13.07 mW core)
IR drop                                      0.098% at 120 MHz          0.085%
global route overflow, route violations      0, 0                       0, 0
============================================ ========================== ==========================

The clock figures are from ``make clock-report RESPIN=die STAGE=6_final`` (layout tool's extraction). The slack and
power figures are from the partial sign-off runs named above on the final layout.

The scheduler's list link mend changed the netlist after these runs, and the die was laid out again from synthesis
by the same scripts. That layout and its figures are in runs/die-list-link.rst, and its release run in
runs/signoff-release-1.5.rst.
