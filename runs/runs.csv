stage,commit,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,cells,note
synth,f2961c8,-1.208,-79.15,,,,471533.6,25686,DESC_FIFO_DEPTH 16 (ideal clocks before repair)
synth,f2961c8,-1.216,-195.54,,,,457172.8,25336,DESC_FIFO_DEPTH 14 (ideal clocks before repair)
synth,f2961c8,-0.949,-88.18,,,,442148.3,24750,DESC_FIFO_DEPTH 12 (ideal clocks before repair)
synth,f2961c8,-1.090,-127.13,,,,427515.6,24245,DESC_FIFO_DEPTH 10 (ideal clocks before repair)
synth,f2961c8,-1.104,-118.54,,,,414116.5,24030,DESC_FIFO_DEPTH 8 (ideal clocks before repair)
place,f2961c8,-3.33,-53.60,-0.19,,,583462,29611,detailed placement with ideal clocks where WNS and TNS are the departure ports and core_clk has +0.91 ns
place,64626e3,-18.65,-73.52,-0.20,,,584328,29587,the 40 ns spi_cs_n input delay misses the recovery check of the falling-edge spi_miso flop while core_clk has +0.89 ns
place,68b1ccc,0.58,0.00,-0.09,,,584328,29587,detailed placement; WNS is the worst group with dep_clk propagated (ideal: -3.33 on dep_data); core_clk +0.96
cts,d0ef54d,0.823,0.00,0.100,,,607418,32319,clock trees through the test clock muxes with hold repaired in func shift and capture (placement estimates)
global_route,d0ef54d,0.90,0.00,0.10,1,,,,one Metal2 gcell edge over by one track in u_rate; 11 antenna diodes
route,d0ef54d,0.924,0.00,0.068,,56,610760,32722,sign-off timing of the routed DEF in a scratch configuration with the I/O LEFs; all 56 router markers are on the pad straps
route,eba5ab8,0.696,0.00,0.057,2,56,613336,32899,sign-off of the routed DEF with the committed configuration; worst setup in shift and capture; RTL of 1d24ce2
route,f370e4e,0.983,0.00,0.043,2,12,607985,30998,one pin a port; pad straps clear of the grid; Metal5 rail straps; new clock trees (1250 tree cells); chain tails with reset; whole sign-off at b1024c3: 28 checks pass; drc fails only M2Fil.h to M4Fil.h (12 windows) with the kit's metal fill
signoff,1c61cce,0.983,0.00,0.043,2,0,607985,30998,release run of make signoff from a clean clone: SIGNOFF PASS (30 checks) and every own check passes; layout identical to f370e4e
eco,77b6536,0.471,0.00,0.043,0,,611406,31229,first watermark ECO stage (four free sites): 75 nets on the new registers without wires or parasitics, so the slack is optimistic; 15 pins over fanout 8; 428 nets rerouted
eco,77b6536+,-1.039,-15.45,0.043,0,,611542,31244,working tree: full global route and fanout buffers; setup misses on the copied comparator (21 endpoints); names still unescaped (75 nets without parasitics); 432 nets rerouted
eco,9dac2b3,0.407,0.00,0.043,0,,611547,31244,escaped names, fanout buffers, full global route, six free sites, setup repair of new cells: 246 cells added, 428 nets rerouted, 0 moved; logic, timing and layout checks pass
signoff,nelson_qm_watermarks,0.407,0.00,0.043,0,0,611547,31244,whole sign-off of the ECO with --record on the working tree: SIGNOFF PASS (30 checks)
signoff,55c8d02,0.407,0.00,0.043,0,0,611547,31244,release run of make signoff from a clean clone over both releases (101 min): SIGNOFF PASS for nelson_qm (30 checks; DEF identical to 1c61cce) and nelson_qm_watermarks (31 checks); own checks pass except release 1.1's hand-off read-back (setup 47 ps off, open)
signoff,d8cfdb3,0.407,0.00,0.043,0,0,611547,31244,second release run of make signoff from a clean clone over both releases (110 min) with the hand-off SPEF extracted as sign-off's: SIGNOFF PASS for nelson_qm (30 checks) and nelson_qm_watermarks (31 checks); final DEFs identical to the first run; every own check passes on both
eco,f41662a,0.394,0.00,0.043,0,,618210,31784,spare base on release 1.1: 540 spare cells in 18 groups and 144 tie nets, full global route; 540 cells added, 258 nets rerouted, 0 moved
signoff,nelson_qm_spares,0.394,0.00,0.043,0,0,618210,31784,whole sign-off of the spare base on the working tree of 7bbe485: 30 checks pass and record fails for want of a row; the figures were then written with --record by a run of the eight checks that make them; own checks pass
eco,75fd98b,0.128,0.00,0.043,0,,618210,31784,metal-only change on the spare base: 30 spare gates and 2 spare flops joined, incremental global route; 0 cells added, 109 nets rerouted, 0 moved; base layers kept
signoff,nelson_qm_pool_empty,0.128,0.00,0.043,0,0,618210,31784,whole sign-off of release 1.2 with --record on the working tree of 8e2762c: SIGNOFF PASS (30 checks); worst setup on release 1.1's comparator from free_count[1], whose net took a load of the change; reset check failed on its start-from-X guard (fixed in d994f74)
signoff,2bb9a02,0.128,0.00,0.043,0,0,618210,31784,release run of make signoff from a clean clone over four levels signed off side by side (97 min): SIGNOFF PASS for nelson_qm (30 checks) and nelson_qm_watermarks / nelson_qm_spares / nelson_qm_pool_empty (31 checks each); every own check passes on all four; figures of release 1.2
place,0c4fecf,-0.07,-60.88,-0.07,,,,,120 MHz grade: release 1.2's RTL synthesized at 8.33 ns and placed with release 1.0's flow (ideal clocks; the departure bus reads -3.73 ns without its tree); worst core path the u_conn read
global_route,0c4fecf,-0.008,-0.01,0.100,1,,,,120 MHz grade with release 1.0's clock plan: SRAM reads -0.01 to +0.22 ns; SRAM clock pins 0.11 ns before the registers
global_route,0c4fecf,0.353,0.00,0.103,,,,,120 MHz grade: SRAM clock pins moved to the tree net 3 levels above their leaf (0.60 ns early); later failed the electrical check on fanout (14 loads)
global_route,b79bc96,0.218,0.00,0.101,,,,,120 MHz grade: one buffer for the SRAMs that reach one net, 4 levels up; register skew 0.317 ns
global_route,b79bc96,-0.003,-0.011,0.102,,,,,120 MHz grade: one buffer an SRAM after removing their leaves; register skew 0.546 ns (not kept)
global_route,b79bc96,0.331,0.00,0.101,,,,,120 MHz grade: tree built without the SRAMs, one buffer an SRAM 4 levels above its reading register's leaf (0.71 ns early); kept
signoff,nelson_qm_120,0.322,0.00,0.068,0,0,616569,31585,whole sign-off of the 120 MHz grade with --record on the working tree of b79bc96 (layout inputs of b79bc96, reset check of c7d770e): SIGNOFF PASS (30 checks); every own check passes (reset check at 8.33 ns, scan shift zero-delay and SDF, routed floorplan 52.4%, hand-off read-back); power 58.43 mW (release 1.2: 54.63)
signoff,c86b0c8,0.322,0.00,0.068,0,0,616569,31585,release run of make signoff from a clean clone over five levels (133 min): SIGNOFF PASS for nelson_qm_120 (31 checks) and nelson_qm (30) / nelson_qm_watermarks / nelson_qm_spares / nelson_qm_pool_empty (31 each); every own check passes on all five; released levels' final DEFs byte for byte as released; figures of the 120 MHz grade
route,8e90845,0.994,0.00,0.066,,,579175,26183,"low-power respin run 1: gated RTL laid out by release 1.0's flow; power 57.254 mW with 11.324 mW in the core on the steady-traffic window (sign-off --only power and --only slack,clocks,electrical); utilization 49.2%"
route,eaefa3c,0.944,0.00,0.074,,,,,"respin run 2: power recovery after the tree's repair; core 11.308 mW (runs/lp-power.rst)"
route,eaefa3c+,0.945,0.00,0.063,,,,,"respin run 3: tree buffers without sg13g2_buf_16, final netlist; trunk 268 buffers; clock network 2.727 mW against 2.683; core 11.395 mW; not kept"
signoff,nelson_qm_lp,0.355,0.00,0.059,0,0,580528,26371,"whole sign-off of the respin with --record (layout inputs of e8cc0d5, bench of d424c66): SIGNOFF PASS (30 checks); power 56.896 mW, core 11.426 mW; worst setup in shift (func +1.013); every own check passes; utilization 49.3%"
signoff,92180ac,0.355,0.00,0.059,0,0,580528,26371,"release run of make signoff from a clean clone over six levels, three at a time (138 min): SIGNOFF PASS for nelson_qm_lp (31 checks), nelson_qm_120 (31), nelson_qm (30), nelson_qm_watermarks / nelson_qm_spares / nelson_qm_pool_empty (31 each); every own check passes on all six; the five released final DEFs equal release 1.3's run"
global_route,1217953,0.597,0.00,0.100,0,,,,"die first layout at 8.33 ns (runs/die-closure.rst): SRAM taps at their pins above every clock gate; register skew 0.390 ns at global route, 0.452 routed; routed setup +0.457 ns at 8.33 ns, hold +0.060 (partial sign-off); not kept"
global_route,1217953+,0.543,0.00,0.100,0,,,,"die, each SRAM tap beside the driver of the net that it taps: register skew 0.243 ns at global route, 0.290 routed; not kept (the meter fix changed the RTL)"
route,1c74e59,0.530,0.00,0.100,0,0,,,"die final layout before the scheduler mend (meter fix, taps moved): register skew 0.208 ns routed; setup +0.555 ns at 8.33 ns and +1.045 at 9.43, hold +0.089 (partial sign-off at each clock)"
signoff,ee5eebb,0.555,0.00,0.089,0,0,582070,26323,"release run of make signoff from a clean clone over eight levels (64 min): SIGNOFF PASS on the six released levels and nelson_qm_lp120 (31 checks); nelson_qm_lp106 failed its record check alone (no rows yet); on both die levels the scan shift and routed floorplan checks failed at the chain tails (runs/signoff-release-1.5.rst)"
signoff,nelson_qm_lp106,1.045,0.00,0.089,0,0,582070,26323,"whole sign-off of nelson_qm_lp106 with --record on the release build of ee5eebb: SIGNOFF PASS (30 checks); power 57.13 mW, core 11.69 mW; rows written in 37f562c"
route,d821519,,,,0,0,,,"die after the scheduler's list link mend (runs/die-list-link.rst), laid out again from synthesis to GDS in 3 min 13 s (four threads, routing eight): 20,303 synthesized cells, no route violation"
signoff,nelson_qm_lp120,0.521,0.00,0.091,0,0,582636,26417,"whole sign-off at 8.33 ns on the layout of d821519 before the bench's list rounds: 29 checks passed, frozen failed for want of release 1.2's DEF on this machine and record on the new figures; every own check passed"
signoff,nelson_qm_lp120,0.521,0.00,0.091,0,0,582636,26417,"whole sign-off with --record on the layout of d821519 and the bench with the list rounds: SIGNOFF PASS (30 checks); power 63.20 mW, core 12.96 mW; IR 0.086%; every own check passed"
signoff,nelson_qm_lp106,1.158,0.00,0.091,0,0,582636,26417,"whole sign-off with --record on the layout of d821519 and the bench with the list rounds: SIGNOFF PASS (30 checks); power 57.04 mW, core 11.61 mW; IR 0.078%; every own check passed"
signoff,bf0582f,0.521,0.00,0.091,0,0,582636,26417,"release run of make signoff from a clean clone over eight levels, four at a time (73 min 49 s, exit 0): SIGNOFF PASS for nelson_qm_lp106 / nelson_qm_lp120 / nelson_qm_lp / nelson_qm_120 / nelson_qm_watermarks / nelson_qm_spares / nelson_qm_pool_empty (31 checks each) and nelson_qm (30); every own check passes on all eight; the six released final DEFs equal a rebuild of 92180ac and the die's equals its --record layout (runs/signoff-release-1.5.rst)"
probe,d821519,,,,,,,,"make gate-probes-all RESPIN=die DIE_CLOCK=120 (35 min 34 s on four cores): 166 of 168 clock gates caught by the die bench with the list rounds; missed u_rate.g_port[1].u_gate_active and u_gate_input, as before the mend (runs/die-gate-probes.rst)"
fill,d781c40,,,,,0,,,"Activ and GatPoly fill as one pattern on release 1.0's layout: the kit's extra deck on the filler rules' layers of the whole die 0 markers (former fill of 991f8d6: 35,857 GFil.j); density deck Activ 40.14%, GatPoly 18.62%, no violation; extra-rules (fill scope) 0 markers on all seven layouts (runs/fill-activ-gatpoly.rst)"
fill,b1a6012,,,,,0,,,"whole extra deck on the 250 um window (300,1550)-(550,1800) of release 1.0's layout: none more than 3 um inside, 558 at the edges (245 s, two threads); former fill 1,024 GFil.j inside (runs/fill-activ-gatpoly.rst)"
fill,b1a6012,,,,,0,,,"whole extra deck on the 770 um window (700,700)-(1470,1470) of release 1.0's layout: none more than 3 um inside, 3,092 at the edges (2,750 s, two threads) (runs/fill-activ-gatpoly.rst)"
signoff,cd907d9,,,,,0,,,"release run of make signoff from a clean clone over eight levels with the fill of d781c40 (92 min 42 s, exit 0): SIGNOFF PASS on all eight (30 checks, nelson_qm 29; lock N/A in a clone without a lock folder beside it), every own check passes, extra-rules 0 markers on every level (runs/signoff-fill.rst)"
ci,1e0970a,,,,,,,,"clean-clone CI run with an empty HOME (.ci/run): all steps passed in 26 min 38 s, fill-rules 43 s of it; 17 min 25 s at 03591b1 on an earlier machine"
drc,0dff3fb,,,,,0,,,"core ring's TopMetal2 bands 5 um apart (4 before): make wide-space (TM2.bR on TopMetal2 of the whole die) 2 markers on 616cc28's release 1.0, release 1.1 and 120 MHz grade, 0 on 0dff3fb's release 1.0, grade, respin and die; the kit's main deck (tables topmetal2) 0 markers on 616cc28's release 1.0; final DEFs of release 1.0 and the grade differ from 616cc28's in 64 SPECIALNETS lines on TopMetal1/TopMetal2 only (runs/topmetal2-wide-space.rst)"
signoff,ec51f7d,0.128,,0.043,,0,,,"release run of make signoff from a clean clone over eight levels with the ring of 0dff3fb (159 min 52 s, exit 0): SIGNOFF PASS on all eight (30 checks, nelson_qm 29; lock N/A in a clone without a lock folder beside it), every own check passes, wide-space 0 and extra-rules 0 markers on every level; worst setup over the levels +0.128 ns (release 1.2), hold +0.043 ns (runs/signoff-topmetal2.rst)"
ci,ec51f7d,,,,,,,,"clean-clone CI run with an empty HOME (.ci/run): all steps passed in 35 min 27 s, wide-space-case about 1 s of it; 26 min 38 s at 1e0970a on an earlier machine"
