fanout-1: registers over the fanout budget
==========================================

The project's fanout check on the first routed netlist failed on 20
registers of the transform engine and the sequencer. The worst were::

   u_sequencer.load_start              506 endpoints
   u_sequencer.stopped                 169
   u_sequencer.process_ptr[1:0]        50, 48
   u_transform twiddle sign bits       up to 47, through inverters
   u_transform negate_for_imag_q       up to 44

Two causes were fixed in the RTL. The update unit cleared its 256-bit mask
straight from ``load_start``, and every table port multiplexer in the top
took one ``stopped``. The unit now clears the mask from its own load state,
and the table selects take nine registered copies of ``stopped``. The rest,
mostly operand sign bits that synthesis drives through inverters, are
copied after the first global placement by ``flow/clone_registers.tcl``,
with their loads split by location.

===============================  ===========  ==============
Figure                           Before       After
===============================  ===========  ==============
Registers over 32 endpoints      20           0
Worst register                   506          32
Registers copied by the layout   0            18
Placed worst slack at SS         +34.8 ps     +35.0 ps
===============================  ===========  ==============

Copies added 27 cells at placement. The equivalence proof merges each copy
into its original after checking that both have the same cell, the same D
input and the same clock, and it fails on a copy that differs.
