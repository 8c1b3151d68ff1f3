Four-state reset check, first runs
==================================

The reset check (``make reset-xcheck``) simulates the chip from an unknown start with every clock running and
``rst_n`` low for 500 ns, then releases it and runs 1,600 core cycles of sweep and 4,000 more. Every output pad is
sampled each nanosecond from 100 ns on and must be 0 or 1. The grant reset descriptor and at least one grant must
follow the sweep. The runs below are at commit 9b21c70, with the synthesized netlist of that commit and the placed and
routed netlists that the layout flow wrote for commit 6b5e6fa (``RESET_NETLISTS``).

=============================  ===========================  ===============================  ========  =======
Run                            Design                       Unknown output samples           Verdict   Time
=============================  ===========================  ===============================  ========  =======
``rtl``                        RTL with the kit's models    0                                fail      2 s
``nelson_qm``                  synthesized netlist          0                                pass      2-6 s
``nelson_qm.placed``           placed, chains stitched      106,313 (``scan_out[0,1,3]``)    fail      3 s
``6_final``                    routed                       106,313 (``scan_out[0,1,3]``)    fail      6-7 s
``broken``                     RTL, epoch without reset     2,600 (``dep_data[15:12]``)      fail      1 s
=============================  ===========================  ===============================  ========  =======

Every run saw the grant reset descriptor at 11,663 ns (epoch 1) and 64 grants after it, which is the reset value of
``POOL_SIZE``::

  grant reset descriptor at 11663.1 ns, epoch 1
  samples from 100 ns: 53204, unknown output bit samples: 0
  descriptors 65, grant resets 1, grants 64

The RTL run fails on an assertion, not on an output. At the first ``core_clk`` edge (4.7 ns) the rate unit's
concurrent assertion at ``rtl/qm_rate_unit.sv`` line 271 fires, because the core reset comes from a synchronizer that
is still unknown for its first two edges, so ``disable iff (!rst_n)`` does not disable it, and ``current_tag`` is
unknown. The engine's assertions already skip this window, because they test the reset as a plain condition, which
is false while unknown. The rate unit's four assertions need the same guard. Until then the RTL run stays a failure.

The stitched netlists fail because ``scan_out`` now follows the last flop of each chain in functional mode. Chain 3
ends on ``u_rm_rewrite/b_scale_mask[1][0]`` and chain 1 on ``u_rate/round_depth[1][8]``, which have no reset, and
chain 0 ends on ``u_engine/arrival_rates[24]``, which loads unwritten FIFO data at the end of the sweep::

  X: scan_out[0] unknown in 41662 samples, first at 11642.2 ns (sweep)
  X: scan_out[1] unknown in 11447 samples, first at 100.2 ns (reset)
  X: scan_out[3] unknown in 53204 samples, first at 100.2 ns (reset)

Either the scan outputs must be gated with ``scan_en`` or ``test_mode`` ahead of their pads, or each chain must end on
a register whose reset value holds until traffic writes it. The stitch now ends every chain on a flop that the reset
clears, and the placed and routed netlists pass (record Scan chain ends after reset).

The broken case (``make reset-xcheck-broken``) applies ``tests/cases/reset_xcheck_broken.patch`` to a copy of the RTL.
It takes the reset off the engine's ``epoch`` register, and the run names the four epoch bits of the grant reset
descriptor as unknown from 11,658 ns on. The engine's own assertion on the epoch also fires 4,420 times.

Not checked: a reset during traffic or during an SPI frame, the reset inputs of the test mode, and starts other than
all-unknown. The netlists run with zero-delay cells, so glitches and reset timing are not seen.

Start from X with every output reset at once (release 1.2)
-----------------------------------------------------------

The check also fails a run in which no output is unknown at 0.5 ns, as proof that the simulation starts from X.
Until release 1.1, ``irq`` was the output that showed it, because its register takes the core reset, which a
``core_clk`` edge asserts. Release 1.2 gates ``irq`` with ``rst_n`` in front of its pad, as the interface
specification asks (Resets), so with ``rst_n`` low from time 0 every output was known at 0.5 ns, and the RTL and
synthesized runs of release 1.2 failed on that guard alone (``make ECO=pool_empty signoff``)::

  unknown output bits at the start: 0
  samples from 100 ns: 53204, unknown output bit samples: 0
  ERROR: .../tb/reset/reset_xcheck_tb.sv:179: no output is unknown before the reset acts, so the run did not start from X
  reset_xcheck rtl: FAIL

``rst_n`` now starts high and falls at 1.5 ns, before the first clock edge (4.7 ns), and the outputs are read at
1.0 ns, when no reset has acted. The reset lasts 500 ns as before and sampling starts 100 ns after it falls. On
every level (release 1.0, release 1.1, the spare base and release 1.2) the RTL, synthesized and final runs then
start with 19, 19 and 23 unknown output bits, and pass with no unknown sample from 102 ns on, 53,203 samples each.
``make reset-xcheck-broken`` still fails on ``dep_data[12]`` and ``dep_data[15]`` (650 samples each).
