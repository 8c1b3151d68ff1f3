Equivalence of scan netlists
============================

The equivalence recipe proves a layout netlist with scan flops (its ``SCAN=1`` form) against the RTL
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. Its first run on a netlist written from the placed
layout (``3_place.def``, scan flops swapped in, chains not yet stitched) found the two unequal, with every one of the
5,907 register inputs differing and the first difference at ``u_core.u_rm.u_mem.A_WEN``.

The netlist was not at fault. Checked against the synthesized netlist register by register, with the scan flops
replaced by plain flops, the floorplan netlist was proved equal. A two-flop test case then showed the cause. The check
read the I/O pads as boxes, whose outputs are free, so the constant on the ``scan_en`` port stopped at
``u_pad_scan_en`` and every scan flop could take its scan input. The recipe now reads the pads as the buffers that
their Liberty functions describe, drops the bond pads (bare metal on the port and supply nets) from its copy of the
netlist and ignores corner and I/O filler cells. The verdicts are kept in ``tools/excerpts/scan-equivalence.log``.

===========================================  ======================  ======================
Netlist                                      Pads as boxes           Pads as buffers
===========================================  ======================  ======================
Synthesized                                  equal                   equal
Synthesized, ``SCAN=1``                      equal                   equal
Floorplan (``2_floorplan.def``), ``SCAN=1``  not equal               equal
Placed (``3_place.def``), ``SCAN=1``         not equal               equal
Placed, one NAND2 made a NOR2, ``SCAN=1``    not run                 not equal (exit 1)
===========================================  ======================  ======================

Each check took 10 to 20 s. The placed netlists were written from the layout flow's DEF files of the RTL of commit
0839c42. Their chains were not stitched yet, so a stitched netlist has not been checked, nor has a routed one.
