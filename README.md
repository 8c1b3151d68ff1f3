# Nelson-QM

Nelson-QM is the queue manager of a two-chip ATM switch core: an eight-port OC-12
available-bit-rate queue manager in IHP SG13G2 at 106 MHz. The companion cell-memory chip
keeps the cells. Nelson-QM receives a six-word descriptor for every arriving cell, keeps one
linked queue per connection over 4,096 buffers, schedules departures per output port with
OC-12 pacing, computes explicit rates for ABR connections, and sends a six-word descriptor
for every departing cell. It is one flat chip, `nelson_qm`, with seven SRAM macros, about
33,000 standard cells and 80 pads.

<img src="doc/layout.png" width="320" alt="routed layout">

The routed chip: north row `u_act` and `u_conn` with the keep-out in the northeast corner,
south row `u_link0` to `u_link3`, `u_rm` turned in the southeast corner, logic in the central
band, 80 pads with bond pads and seal ring.

The design is **not signed off**. The whole sign-off run of the frozen RTL ends in SIGNOFF
FAIL on the layout items listed under Status; every miss stands in signoff/pending.

## Targets and results

RTL frozen at commit 1d24ce2; layout from the flow of commit eba5ab8; figures from the
whole sign-off run recorded in runs/signoff.csv (record runs/signoff-first.rst) unless a
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 106 MHz (9.43 ns), slow corner, 5% OCV, 3% uncertainty | setup and hold met in func, bist, shift and capture at the slow and fast corners (slack 84 of 84) | runs/signoff-first.rst |
| worst setup, routed | no negative slack | +0.70 ns (shift and capture), +0.89 ns (func) | runs/route-first.rst |
| worst hold, routed | 50 ps uncertainty, fast corner | +0.057 ns | runs/route-first.rst |
| departure bus | valid 3.0 ns before and 1.5 ns after `dep_clk`, 10 pF | met in the port budgets of the slack and clocks checks | runs/signoff-first.rst |
| throughput | at least 11.7 Mcells/s | 11.783 Mcells/s (workload run) | runs/signoff-first.rst |
| paced throughput | at least 11.30 Mcells/s | 11.309 Mcells/s (paced run) | runs/signoff-first.rst |
| BIST | under 40,000 cycles | 10,277 cycles | runs/signoff-first.rst |
| size | about 31,000 cells (estimate) | 25,795 synthesized; 32,899 routed without fill, `DESC_FIFO_DEPTH` = 16 | runs/synth-count.rst, runs/route-first.rst |
| utilization | 53% of core less macros, halos and keep-out, within 1.5 points | 52.1% routed | runs/route-first.rst |
| die | square, 80 pads | 2.28 x 2.28 mm (5,198,400 um2), core 1.450 x 1.452 mm | doc/plan.rst, Outline at RTL freeze |
| scan | four chains within 5% | 1,479 / 1,480 / 1,480 / 1,480 flops, shift simulation passes | runs/scan-checks.rst |
| coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | runs/signoff-first.rst |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | runs/signoff-first.rst |
| IR drop | 3% per core rail | 0.18% on VDD, 0.18% on VSS, fed at the pads | runs/signoff-first.rst |
| power | (figure only) | 54.6 mW on the workload run, typical corner | runs/signoff.csv |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst) and its review table
(doc/design_review.rst, all of R1 to R13 and F1 to F7 covered by passing tests); the RTL
of every unit at full size with all seven macros and the 80-pad ring, frozen at 1d24ce2;
the testbench (twelve runs, all passing, with coverage and mutants over their bars); the
protocol models (model/README.rst); synthesis, equivalence of every netlist with the RTL;
constraints for the four modes; floorplan, power grid, scan stitching, clock trees,
routing and a GDS with seal ring and fill; sign-off's timing, clocks, electrical,
crossings, structure, equivalence, gate simulation, power, grid, antenna and placement
checks; the project's own reset, scan shift and floorplan checks.

Open, each in signoff/pending with its figure:

- routing: a VDD to VSS short and 55 via spacing markers where the north and south pad
  supply straps meet the core grid; every signal port has two pins (the pad pin and its
  bond pad); the 62 ports lie on TopMetal2 at the bond pads, above the Metal5 signal limit.
- lvs: the same VDD to VSS short.
- drc: Metal2 to Metal5 density under 25% in 3 to 6 windows of 800 um each in the logic
  band, and 55 TopVia2 markers where a pad strap overlaps a via array of the core grid.
- the project's reset check on the routed netlist: `scan_out[3]` stays unknown after
  reset, because scan chain 3 ends on a flop without a reset (the RTL and the synthesized
  netlist pass; the scan shift simulation and the routed floorplan check pass).

## Building and testing

The test command, run by CI, is:

    make ci

It checks that the tools are present, runs the testbench, its coverage and its mutants
under the sign-off command, then the flow through placement with the placement checks and
their deliberately broken cases, the equivalence check of the globally placed netlist, the
early sign-off run on the placed DEF, the floorplan check, the four-state reset check and
the scan shift simulation, each with its broken case. It takes about 12 minutes.

Other targets: `make synth`, `make place`, `make gds` (to a GDS with seal ring and fill),
`make final-def`, `make stage-timing STAGE=...`, `make equivalence NETLIST=... [SCAN=1]`,
`make check-floorplan-routed`, `make model` (the protocol models, outside CI). The whole
sign-off run is `signoff run signoff/nelson_qm.toml` after `make gds final-def`.
`build/` may be a link to a cache folder; every result is rebuilt from committed files.

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, KLayout, rumur (for `make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `nelson_qm` is the chip top |
| tb/ | top-level testbench and reference model |
| constraints/ | SDC by mode |
| flow/ | layout configuration and hook scripts |
| scripts/ | the project's own checks |
| tools/ | everything that names the tools |
| model/ | Murphi models of the grant protocol and the slot pipeline |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan.rst (specification, floorplan, clocking), interface.rst (pins, buses, registers, resets), design_review.rst |
| runs/ | runs.csv, signoff.csv and a record of each run that decided something |
| tests/cases/ | test inputs written for the project |
