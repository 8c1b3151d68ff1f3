# Nelson-QM

Nelson-QM is the queue manager of a two-chip ATM switch core: an eight-port OC-12
available-bit-rate queue manager in IHP SG13G2 at 106 MHz. The companion cell-memory chip
keeps the cells. Nelson-QM receives a six-word descriptor for every arriving cell, keeps one
linked queue per connection over 4,096 buffers, schedules departures per output port with
OC-12 pacing, computes explicit rates for ABR connections, and sends a six-word descriptor
for every departing cell. It is one flat chip, `nelson_qm`, with seven SRAM macros, about
30,000 standard cells and 80 pads.

<img src="doc/layout_placed.png" width="320" alt="placed layout">

The placed chip (commit 68b1ccc): north row `u_act` and `u_conn` with the keep-out in the
northeast corner, south row `u_link0` to `u_link3`, `u_rm` turned in the southeast corner,
logic in the central band.

## Targets and results

Figures are from commit 68b1ccc unless a row names another; each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 106 MHz (9.43 ns), slow corner, 5% OCV, 3% uncertainty | +0.96 ns setup at placement (ideal clocks) | runs/place-spi-budget.rst |
| interface clock | 100 MHz | +1.10 ns setup at placement | runs/place-spi-budget.rst |
| departure bus | valid 3.0 ns before and 1.5 ns after `dep_clk`, 10 pF | +0.58 ns setup, +2.16 ns hold at placement, interface clocks propagated | runs/place-spi-budget.rst |
| hold, fast corner | 50 ps uncertainty | -0.09 ns at SRAM inputs before repair (open: clock tree and repair not built) | runs/place-spi-budget.rst |
| size | about 31,000 cells (estimate) | 25,686 synthesized, 29,587 placed with scan flops and ties, `DESC_FIFO_DEPTH` = 16 | runs/synth-count.rst, runs/place-first.rst |
| utilization | 53% of core less macros, halos and keep-out | 49.6% at placement | runs/place-first.rst |
| die | 80 pads, square | 2.28 mm die, core 1.450 x 1.452 mm | runs/place-floorplan.rst |
| throughput | at least 11.7 Mcells/s (`bench_mcells_per_s`) | open: bench not yet passing | - |
| BIST | under 40,000 cycles | 10,277 cycles in the unit test of the BIST controller; bench figure open | - |
| IR drop | 3% per core rail | not measured (no routed layout yet) | - |
| scan | four chains within 5% | flops swapped (5,907 of 5,907), chains not stitched | runs/place-first.rst |

## Status

Closed: the interface specification and plan, the full-size RTL of every unit with all seven
macros and the 80-pad ring, synthesis at 106 MHz, equivalence of the synthesized and placed
netlists with the RTL, constraints for the `func`, `bist`, `shift` and `capture` modes (the
early sign-off run passes its `sdc`, `constrained` and `exceptions` checks on the placed
DEF), the floorplan with pads, macros, keep-out and power grid, placement with scan flops,
and the floorplan check.

Open: the testbench does not pass yet on the RTL (tb/pending lists the runs), mutants and
coverage are not in CI, scan stitching, clock trees, routing, GDS and the full sign-off run
have not been done, and the design is not signed off.

## Building and testing

The test command, run by CI, is:

    make ci

It runs the testbench under the sign-off command (`lock`, `design`, `bench`), the flow
through placement with the placement checks and their deliberately broken cases, the
equivalence check of the globally placed netlist, the early sign-off run on the placed DEF,
and the floorplan check. Other targets: `make synth`, `make place`, `make place-timing`,
`make picture`, `make eqcheck NETLIST=... [SCAN=1]`, `make model` (protocol models, outside
CI). `build/` may be a link to a cache folder; every result is rebuilt from committed files.

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs
the design off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `nelson_qm` is the chip top |
| tb/ | top-level testbench and reference model, tb/pending |
| constraints/ | SDC by mode |
| flow/ | layout configuration and hook scripts |
| scripts/ | the project's own checks |
| tools/ | everything that names the tools |
| model/ | Murphi models of the grant protocol and the slot pipeline |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan.rst (specification, floorplan, clocking), interface.rst (pins, buses, registers, resets), design_review.rst |
| runs/ | runs.csv and a record of each run that decided something |
| tests/cases/ | test inputs written for the project |
