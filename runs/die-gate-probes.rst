Clock gate probes of the die
============================

Run: ``make gate-probes-all RESPIN=die DIE_CLOCK=120 GATE_PROBE_CPUS=4`` on the die's RTL and bench of d821519 (the
list link mend and the list rounds of the same_slot run included), 35 minutes 34 seconds on four cores. For each
of the 168 elaborated ``qm_clock_gate`` instances, ``scripts/gate_probe.py`` holds the gate's enable low from the
start of the run and runs the die's twelve bench runs at 8.33 ns. A probe is caught when at least one run fails.

::

    gate_probe: missed 2: nelson_qm_tb.dut.u_core.u_rate.g_port[1].u_gate_active nelson_qm_tb.dut.u_core.u_rate.g_port[1].u_gate_input
    gate_probe: 166 of 168 probes caught, pass

The same two gates were missed on the die's RTL before the mend. Held shut, they keep port 1's active count and
input count of the rate unit at their reset values, and every run still passes. The same gates of port 2 are caught
through ``ACTIVE_COUNT`` (rm_rewrite: ``ACTIVE_COUNT of port 2: register 0x56 reads 0x00000000, expected
0x00000001``) and those of port 0 by the bist and rm_rewrite runs. Why no run observes port 1's counts was not
analysed. It is a gap of the bench and is listed as such. The record of every probe is
``build/respin/die/checks_120/gate_probe_all/record.tsv``, and the probe was run at 8.33 ns only.
