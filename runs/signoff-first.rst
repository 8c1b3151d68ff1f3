First whole sign-off run
========================

The whole sign-off command ran on the frozen RTL (commit 1d24ce2), the
layout of the flow at commit eba5ab8 (final DEF and GDS with seal ring and
fill) and the bench of commit 3d093ca, in all four modes at the slow, typical
and fast corners, with ``-j 10`` and ``--record``. The verdict is SIGNOFF
FAIL: every check of function, logic and timing passes, and the layout fails
on the pad ring.

============== ========= ==================================================
Check          Result    Figure or cause
============== ========= ==================================================
bench          pass      12 runs; 11.783 Mcells/s, paced 11.309, BIST 10,277
coverage       pass      99.4% of lines, 97.8% of branches
gatesim        pass      24 of 24: synthesized and final netlists, three
                         random starts and all ones
mutants        pass*     26 of 30 and 19 of 20; the run failed only on a
                         pending row that no longer had a miss under it
equiv, rtl     pass      final netlist against synthesis and against the RTL
structure      pass      two lockup latches listed
crossings      pass      14 of 14, every crossing listed with its scheme
slack          pass      84 of 84: setup, hold, recovery, removal and pulse
                         width in func, bist, shift and capture
clocks         pass      32 of 32
electrical     pass      37 of 37; the 18 departure pad pins held to their
                         tables as board loads
sdc,           pass      40, 33 and 3 items
constrained,
exceptions
placement      pass      every instance placed legally
grid, antenna  pass      every supply pin on its net; no antenna violation
power, ir      pass      static drop 0.18% on VDD and 0.18% on VSS
routing        fail      DRT-0302 (two pins a port), one VDD to VSS short on
                         TopMetal1 at (844.8, 1899.3) um, 62 port nets on
                         TopMetal2 at the bond pads
lvs            fail      the same VDD to VSS short
============== ========= ==================================================

Report lines::

   fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 844.800 1899.320 um
   fail top_layer: 62 nets above Metal5: arr_clk on TopMetal2 at 105.000 1099.000 um, ...
   error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm arr_clk
   fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (416.40, 784.35)] with VSS [ANTENNA_1/VSS (416.40, 784.35)]

Two earlier runs of the day decided the configuration. The first whole run
stopped on every layout check, because the configuration named no view of
the pad cells and bond pads. Listing the pad cells as macros let the layout
checks run but broke the bench, which has no model for them; the views now
come in as the platform's LEF, GDS and netlist lists, and both pass. The
crossing check of that run also found the pin reset reaching core, interface
and SPI flops in the mission modes through the test-mode reset bypasses,
which synthesis had built with a consensus term. The bypasses are now a kit
multiplexer behind a wrapper (commit 1d24ce2), and the crossings pass.

Causes and next steps of the open items:

- The short and the via markers come from ``flow/pad_straps.tcl``, whose
  TopMetal1 straps from the north and south VSS pads cross a core VDD stripe
  and overlap via arrays of the core grid. The straps must keep clear of the
  core stripes.
- Each port carries the pad cell's pin and the bond pad over it. The DEF
  should keep one pin a port, the bond pad, and the router's check then runs.
- The locked limit puts the top signal layer at Metal5, and a padded chip's
  ports are its bond pads on TopMetal2. The core's signal wires stay on
  Metal1 to Metal5 (``make check-floorplan-routed``). The item stays pending
  as a limit that counts more than the requirement's layer rule.

Not covered by this record: the DRC result (see signoff/pending), the
shift-mode simulation with delays, and the kit's density rules for the
Metal2 to Metal5 windows of the logic band, which ``runs/route-first.rst``
found short of metal.
