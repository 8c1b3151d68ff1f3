ECO: free-list and grant watermarks (release 1.1)
=================================================

Release 1.1 adds the read registers ``FREE_LOW`` (0x16) and
``OUTSTANDING_HIGH`` (0x17) to the routed database of release 1.0 by an ECO
(interface specification, Registers, Watermarks).

Estimate before the first ECO run
---------------------------------

The estimate comes from the patched RTL's synthesis and from the read data
patch that the ECO stage adds to it. It was written down before the ECO stage
had run on the database. Synthesized alone, the patched RTL has 24,047 logic
cells and 1,872 buffers, against 23,909 and 1,822 for release 1.0 (138 logic
cells more), but a resynthesis moves cells throughout, so the estimate counts
the cones of the new registers instead.

The fan-in cones of the 26 new registers in the patched synthesis hold 168
gates and 194 nets, with 38 inputs from registers of release 1.0
(``flow/eco_cone.py``). The read data register of release 1.0 gets the new
values ORed into its low 13 bits for addresses 0x16 and 0x17: six gates decode
the two reads, two gates a bit merge them, and one inverter serves the one
register bit that resets to one. That gives:

================================ ======== ==========================================
Figure                           Estimate Made up of
================================ ======== ==========================================
logic cells added                227      26 scan flops, 168 cone gates, 33 read data gates
fill cells added                 about 230 about one new fill cell beside each new cell
fill cells removed               about 340 one to two fill cells under each new cell
cells added (all)                about 460 logic and fill cells added
nets routed anew                 about 295 227 new nets, 38 cone inputs, 13 read data inputs,
                                          about 15 clock, reset and scan enable nets, 2 chain links
cells of release 1.0 moved       0        released cells are locked while new cells are legalized
================================ ======== ==========================================

The goals of the ECO's sign-off configuration are set from this estimate with
half as much again in hand: at most 700 cells added and 450 nets rerouted, and
no cell moved.
