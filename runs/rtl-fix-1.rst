rtl-fix-1: findings of the bench, synthesis and equivalence
===========================================================

Four findings after the first integration led to RTL or bench changes.

- The ``registers`` run of the bench saw a second write response after a
  held one. Verilator does not evaluate the design again after a pin write
  made inside a class method, so one AXI4-Lite handshake was seen a cycle
  late. The bench now drives its pins from a module process 3/8 of a period
  after each core edge. Both simulators then give the same cycle counts.
- RTL assertions fired at time zero from random starts. Each now waits until
  its reset has been seen low.
- The sequencer read its three buffer entries by two-bit pointers, so the RTL
  gave an unknown at index 3, and the equivalence proof gave no answer. The
  reads now go through a three-way select, and the proof passes in 20 s.
- ``m_axis_tready`` passed 11 gates of the drain before a flop (worst slack
  -110 ps at synthesis). The drain's three-entry output buffer now keeps the
  port within a few gates of its flops, and the path left the 20 worst.

The synthesized netlist grew from 47,581 to 48,152 cells, and the worst
slack before repair improved from -110 to -65 ps. Every bench run gave the
same output beats and cycle counts before and after.
