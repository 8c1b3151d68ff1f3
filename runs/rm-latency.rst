RM rewrite latency, first runs
==============================

The specification limits the time from the scheduler's pick of a backward RM cell to the push of its departure word
into the departure FIFO to 8 core cycles. The pick is registered on the edge that ends cycle 8 of a slot, and the
word is pushed on the edge that ends cycle 7 of the next slot, so the frozen RTL meets the limit exactly, with no
cycle to spare.

The check (``make rm-latency``) binds a monitor, ``tb/rm_latency/rm_latency_monitor.sv``, into the testbench and runs
every bench run of ``design.json`` in the simulator. On each ``core_clk`` edge the monitor notes a pick from the
scheduler's ``pick_step``, ``pick_valid`` and ``pick_conn``, and a departure word from the departure FIFO's accepted
write. A word whose kind is backward RM is tied to the oldest open pick of the same connection (word 2 carries it),
and the latency is the number of edges between the two. Each cell above 8 cycles, or without a pick, raises
``$error``. At the end the monitor prints its worst figure, and raises ``$error`` if the bist, drops or rm_rewrite run,
which send backward RM cells, measured none.

The monitor reaches inside the design, which the sign-off bench must not do, and the gate-level runs of sign-off use
the same bench on a flat netlist where these names do not exist. It therefore stays out of the sign-off bench and
runs only in the project's own check, on the RTL.

Results
-------

All runs are on the working tree at commit 7b43c45, with the frozen RTL.

==============  ===================  ==========================  ========  =======
Run             Backward RM cells    Worst pick to push          Verdict   Time
==============  ===================  ==========================  ========  =======
bist            128                  8 cycles                    pass      3.6 s
drops           6                    8 cycles                    pass      3.0 s
rm_rewrite      8                    8 cycles                    pass      2.6 s
other nine      0                    (none sent)                 pass      23 s
==============  ===================  ==========================  ========  =======

The twelve runs take 32 s together in the simulator::

  rm_latency: run bist, 128 backward RM cells, worst pick to push 8 core cycles at 699645.7 ns, limit 8
  rm_latency: run drops, 6 backward RM cells, worst pick to push 8 core cycles at 728162.0 ns, limit 8
  rm_latency: run rm_rewrite, 8 backward RM cells, worst pick to push 8 core cycles at 861832.3 ns, limit 8
  rm_latency rtl: pass

Broken case
-----------

``make rm-latency-broken`` applies ``tests/cases/rm_latency_broken.patch`` to a copy of the RTL in
``build/checks/rm_latency_broken`` and runs rm_rewrite. The patch adds one register stage between the departure word
and the departure FIFO, which takes every push from cycle 7 to cycle 8. One cycle is enough, because the RTL has no
margin. The bench's own checks still pass (``BENCH PASS``), and the run fails on the latency alone, once for each of
the eight cells::

  rm_latency: run rm_rewrite, 8 backward RM cells, worst pick to push 9 core cycles at 861926.6 ns, limit 8
  ERROR: .../tb/rm_latency/rm_latency_monitor.sv:75: rm_latency: backward RM cell of connection 640 on port 0
    entered the departure FIFO 9 core cycles after its pick, limit 8
  rm_latency broken: FAIL in rm_rewrite

The empty case was seen once by hand. A copy of the monitor that also expects backward RM cells in the workload run
failed that run with ``rm_latency: run workload sends backward RM cells, but none was measured``. It is not part of a
target.

The sign-off bench is unchanged. ``signoff run signoff/nelson_qm.toml -j 2 --only lock,design,bench --out
build/signoff/rm_latency`` passed lock, design and bench (17 of 17 items), with 21.5 s of simulation for the twelve
runs and 78 s for the bench check with its build.

Commands::

  make rm-latency rm-latency-broken
  signoff run signoff/nelson_qm.toml -j 2 --only lock,design,bench --out build/signoff/rm_latency

Not checked: the netlists, because the monitor names RTL signals. The monitor runs in the project's four-state
simulator and was not built in Verilator. A pick that is never pushed is left to the bench's reference model, which
reports every missing departure, and the latency of data cells is not judged.
