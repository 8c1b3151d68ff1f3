Clock gate probes of the low-power respin
=========================================

The respin's gated registers keep no hold multiplexer, so a gate that never opens leaves its registers at their
reset value or their last load. Each probe holds one gate's enable low in a copy of the respin's RTL and runs the
twelve bench runs in the simulator. The probe passes when at least one run fails. Every run also passes on the
unchanged copy first, so only a failure that the gate causes is counted. A run that fails on a design assertion
alone is counted as caught and marked.

``scripts/gate_probe.py`` finds the gate by module and instance name and rewrites its ``.enable`` connection to
``1'b0``, or, for one iteration of a generate loop, to ``(index == N) ? 1'b0 : (enable)``. It fails when the instance
is not in the design, when the simulator never builds the rewritten gate, and when a run gives no verdict.

Probes
------

``make RESPIN=lp gate-probes`` on the respin's copy with its bench (patch of commit d424c66), three processes:

================================================ ============== =======================================================
Gate                                             Enable kind    Runs that fail
================================================ ============== =======================================================
``qm_regs:g_port[2].u_gate_link_rate``           host write     rm_rewrite, regmap
``qm_regs:u_gate_depth_th1``                     host write     rm_rewrite, regmap
``qm_regs:u_gate_avg_interval``                  host write     bist, rm_rewrite, holdoff, regmap
``qm_rate_unit:g_port[3].u_gate_depth``          a slot's port  rm_rewrite
``qm_scheduler:g_list[1].u_gate_tail``           a slot's port  nine runs, workload and paced among them
``qm_queue_engine:u_gate_departure_row``         a slot's port  eleven runs
``qm_rate_unit:g_result[4].u_gate_result``       interval end   rm_rewrite
``qm_rate_unit:u_gate_snapshot``                 interval end   bist, rm_rewrite, holdoff
``qm_divider:u_gate_work``                       busy flag      bist, rm_rewrite; nine more on design assertions
``qm_bist:u_gate_cycles``                        busy flag      bist
``qm_sram_1024x64:u_gate_dout``                  SRAM read      all twelve
``qm_regs:u_gate_mem_rdata``                     SRAM read      bist, reset_pin, drops, rm_rewrite, holdoff, regmap
``qm_rm_rewrite:u_gate_stage_b``                 other          ten runs
``qm_queue_engine:u_gate_free_count``            other          all twelve
``qm_regs:g_counter[0].u_gate_counter``          other          eleven runs
``qm_desc_fifo:g_entry[3].u_gate``               FIFO entry     all twelve
================================================ ============== =======================================================

::

  gate_probe: 16 of 16 probes caught, pass

The gates of the per-port depth, the results of one port and the BIST cycle count are each caught by one run only
(rm_rewrite, rm_rewrite and bist). The module-level rewrite holds the gate low in every instance of the module, so
the FIFO entry probe holds entry 3 of both FIFOs, and the ``u_conn`` probe, in a wrapper used once, that wrapper
alone.

``make RESPIN=lp gate-probes-broken`` names a gate that is not in the design and an entry past the FIFO's depth,
which the rewrite reaches but the simulator never builds, and must fail on both::

  no instance g_entry[3].u_no_gate in module qm_desc_fifo
  regmap: no held-low gate in the elaborated design
  gate_probe: 0 of 2 probes caught

A gate the bench does not guard
-------------------------------

Beyond the list, one iteration of every other gate instance and eleven more loop iterations were probed during the
work, and all were caught but one: with the gate of ``CNT_DISCARDS`` (``qm_regs:g_counter[2].u_gate_counter``) held
low, every run passes. The bench reads the counter against the reference model's lower and upper bounds of
discarded arrivals, and the lower bound stays zero at each check, so a counter that never leaves zero passes. The
probe was repeated on the final bench:

  gate_probe qm_regs:g_counter[2].u_gate_counter (other): NOT caught, every test passed
  gate_probe: 0 of 1 probes caught, FAIL in qm_regs:g_counter[2].u_gate_counter

This is a weakness of the bench, which release 1.2's bench shares, and it stays listed (design review, L11). The
gate itself loads the counter on each discard, as the counter's own enable did in release 1.2, and the probe of the
arrivals counter (``g_counter[0]``) is caught by eleven runs.

Not covered
-----------

The probes hold a gate shut. A gate held open changes nothing at the pins, only the power, which the power table of
runs/lp-power.rst shows by register group. Glitches on an enable and the enable's timing are left to the sign-off
timing checks of the gates.
