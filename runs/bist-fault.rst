BIST with a failing macro
=========================

Every macro model in the bench is fault-free, so the bench's bist run only ever sees a passing BIST. The mutant run
of the whole sign-off run left mutant 16 alive for that reason: in the conn wrapper (``qm_sram_1024x64``) the sticky
``bist_fail`` is written 0 instead of 1 on a failing compare, so a bad conn macro would read as good, and every bench
run still passed.

The check (``make bist-fault``) binds a monitor, ``tb/bist_fault/bist_fault_monitor.sv``, into the testbench and runs
the bench's bist run of ``design.json`` eight times, once without a fault and once for each of the seven
macros. With ``+bist_fault=TABLE`` the monitor forces one bit of that macro's ``A_DOUT`` pin, the read data that the
wrapper registers and compares, to a constant from the rise of ``bist_en`` until four core cycles after its fall. The
four cycles cover the last read, which the wrapper registers on the edge where ``bist_en`` falls. The traffic that
follows the march sees a good macro. The monitor decodes the bench's SPI frames and takes the first STATUS read after
the march. It raises ``$error`` unless bist_done is set, bist_running is clear and bits 14:8 hold exactly the faulted
macro's bit (none without a fault), and also when the march did not run exactly once or no STATUS was read.

The script ``scripts/bist_fault.py`` passes a run only if the monitor's word equals the word the bench printed, the
simulator exits cleanly, and the bench's verdict is as expected. Without a fault that is ``BENCH PASS``. With a fault
the bench must fail on its STATUS check alone (``STATUS 0x... after the BIST: expected bist_done, no bist_fail`` and
``BENCH FAIL 1 errors in run bist``), and any other error line fails the run. This also shows that the bench's own
STATUS check catches a failing macro whenever the wrapper reports it.

The monitor forces a pin inside the design, which the sign-off bench must not do, so it stays out of the sign-off
bench and runs only in this check, on the RTL. The bench files are unchanged.

Results
-------

All runs are on the working tree at commit b1024c3, with the frozen RTL. The runs go two at a time, each held to one
CPU with one simulation thread.

======  ========================================  ==============  =========  =======  =======
Fault   Pin held                                  STATUS          Bits 14:8  Verdict  Time
======  ========================================  ==============  =========  =======  =======
none    none                                      ``0x00000022``  0000000    pass     6.1 s
link0   ``u_core/u_link0/u_mem A_DOUT[0]`` at 0   ``0x00000122``  0000001    pass     7.0 s
link1   ``u_core/u_link1/u_mem A_DOUT[7]`` at 1   ``0x00000222``  0000010    pass     5.8 s
link2   ``u_core/u_link2/u_mem A_DOUT[15]`` at 0  ``0x00000422``  0000100    pass     9.4 s
link3   ``u_core/u_link3/u_mem A_DOUT[9]`` at 1   ``0x00000822``  0001000    pass     7.4 s
conn    ``u_core/u_conn/u_mem A_DOUT[37]`` at 0   ``0x00001022``  0010000    pass     7.0 s
rm      ``u_core/u_rm/u_mem A_DOUT[31]`` at 1     ``0x00002022``  0100000    pass     6.6 s
act     ``u_core/u_act/u_mem A_DOUT[4]`` at 0     ``0x00004022``  1000000    pass     6.6 s
======  ========================================  ==============  =========  =======  =======

Every run read ``FIGURE bist_cycles 10277``, so a failing macro changes neither the march length nor the interrupt.
The eight runs took 30.5 s of wall time together, and a second run of both targets 29.9 s::

  bist_fault rtl none: STATUS 0x00000022, bist_fail 0000000, pass, 6.1 s
  bist_fault rtl conn: STATUS 0x00001022, bist_fail 0010000, pass, 7.0 s
  bist_fault rtl: pass

Broken case
-----------

``make bist-fault-broken`` applies ``tests/cases/bist_fault_broken.patch`` to a copy of the RTL in
``build/checks/bist_fault_broken`` and runs the conn case. The patch is mutant 16 exactly: line 58 of
``qm_sram_1024x64.sv`` writes ``bist_fail <= 1'b0;``. The bench passes on it (``BENCH PASS`` with the stuck bit in
place), and the check fails::

  bist_fault: u_core/u_conn/u_mem A_DOUT[37] stuck at 0, STATUS 0x00000022 after the march, expected bist_done and
    bist_fail 0010000
  bist_fault broken conn: STATUS 0x00000022, bist_fail 0000000, FAIL, exit 1, bist_fail 0000000, expected 0010000,
    the bench did not fail on the STATUS read, 1 error lines, 9.9 s
  bist_fault broken: FAIL in conn

The target passes only on these lines and on the bench's ``BENCH PASS``. A fault on the wrong macro was also
seen once by hand. A copy of the monitor that forces link1's pin in the link0 case read ``0x00000222`` and failed
with ``bist_fail 0000010, expected 0000001``. It is not part of a target.

========================  =====================================  ========================================
Run                       Mutant 16 (conn never fails)           Frozen RTL
========================  =====================================  ========================================
sign-off bench, bist run  passes, mutant survives                passes
bist-fault, conn case     fails, STATUS ``0x00000022``           passes, STATUS ``0x00001022``
========================  =====================================  ========================================

The sign-off bench was run again on the same tree with ``signoff run signoff/nelson_qm.toml -j 2 --only
lock,design,bench --out build/checks/bist_fault_signoff``, and passed lock, design and bench (17 of 17 items, 80 s).

Commands::

  make bist-fault bist-fault-broken
  signoff run signoff/nelson_qm.toml -j 2 --only lock,design,bench --out build/checks/bist_fault_signoff

Not checked: the netlists, because the monitor names RTL hierarchy. One bit a macro is held, at one value, on the
read data alone, so faults on the macros' BIST address, data and enable pins, and several failing macros at once,
were not simulated. The monitor runs in the project's four-state simulator and was not built in Verilator. The
mutant run of sign-off was not repeated, since it does not run this check.
