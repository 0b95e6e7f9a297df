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

Copies and placed timing
------------------------

The specification asks for copies chosen from placed timing. The layout
splits the loads of each register by location, after the first global
placement, and places each copy at the centroid of its share. A trial split
kept the endpoints within 25 ps of a register's worst endpoint on one copy,
topped up with the endpoints nearest to them, and cut the rest by location.
On the same placement (``make gplace`` at commit 539aeb3) it gave the worst
slack through the copies below, at SS with ideal clocks, just after cloning:

==========================================  ========  ========  =======
Register                                    Before    Location  Trial
==========================================  ========  ========  =======
``gen_twiddle[1]`` twiddle_real_for_real    +99.9     +131.3    +130.2
``gen_twiddle[1]`` twiddle_real_for_imag    +52.5     +97.7     +95.0
``gen_twiddle[2]`` twiddle_real_for_imag    +43.7     +98.4     +97.0
``gen_twiddle[2]`` twiddle_real_for_real    +51.6     +104.3    +102.8
``gen_twiddle[3]`` data_real_for_imag       +64.7     +147.2    +135.5
``gen_twiddle[2]`` data_imag_for_real       +57.4     +110.8    +96.9
``gen_twiddle[3]`` data_imag_for_real       +71.7     +108.6    +95.6
``gen_twiddle[1]`` data_imag_for_imag       +103.3    +155.6    +163.0
==========================================  ========  ========  =======

Over all 18 registers the location split was better on 13, equal on 2 and
worse on 3, and its worst copy was 2.7 ps better. The critical loads of a
sign bit are the partial-product cells of one multiplier, spread over it, so
a copy at their centroid reaches each of them over a longer wire than a copy
that serves a compact half. The location split stays.

After placement and repair (``5_place.odb`` of the same build), the worst
setup slack through any copy is +82.2 ps, against +33.6 ps for the whole
block, so no copy lies on a path within 48 ps of the worst.
