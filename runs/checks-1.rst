checks-1: checks of the hand-off views
======================================

Three project checks compare the hand-off views with the layout they come
from. Each was run on the routed layout of commit 34e3809 (the layout of
``signoff-3``), passed, and was then seen to fail on a copy of one view with
a single fault. All three run in ``make checks``, and each has tests in
``tests/`` on small files made by the test, which need no layout.

Hand-off constraints
--------------------

``make handoff-sdc-check`` times the final netlist and parasitics with the
working constraints and with the stand-alone constraints of the same mode
and corner, each in a session of its own, and compares the setup and hold
slack of every port::

   handoff-sdc: PASS func ss: 388 ports agree within 0.01 ps
   handoff-sdc: PASS func ff: 388 ports agree within 0.01 ps
   handoff-sdc: PASS shift ss: 388 ports agree within 0.01 ps
   handoff-sdc: PASS shift ff: 388 ports agree within 0.01 ps

The largest difference was 0.0005 ps, since both sides time the same
netlist and the delays are written to 0.001 ps. With the budget of
``s_axis_tready`` moved by 3 ps in a copy of ``cfr_func_ss.sdc``::

   handoff-sdc: FAIL func ss: s_axis_tready setup slack 254.1042 ps with the working constraints, 251.1044 ps with the hand-off constraints
   handoff-sdc-check: FAIL at func_ss

Timing models
-------------

``make liberty-check`` times the flat layout and the Liberty model of each
corner at the same boundary and compares 760 arcs of 388 ports::

   check_liberty: PASS ss: 760 arcs of 388 ports within 2.0 ps
   check_liberty: PASS ff: 760 arcs of 388 ports within 2.0 ps

The largest differences were 0.95 ps at SS (``scan_in[0]`` setup) and
0.31 ps at FF. With the late clock-to-output rise table of
``m_axis_tdata[0]`` scaled by 1.05 in a copy of ``cfr_ss.lib``, and with
``irq`` removed from another copy::

   check_liberty: FAIL ss: m_axis_tdata[0] clock to output max: layout 377.94 ps, model 397.04 ps, difference +19.10 ps
   check_liberty: FAIL ss: the model lacks port irq

Abstract
--------

``make abstract-check`` compares ``cfr.lef`` with the final DEF, the GDS and
``flow/pin_order.txt``, exact to the database unit::

   check_abstract: PASS outline, 392 pins, supplies and obstructions agree, exact to 1 database unit (0.001 um), in 5 s

With ``m_axis_tdata[0]`` moved 48 nm in a copy of the LEF::

   check_abstract: pins: m_axis_tdata[0]: LEF M4 (0 92.688 0.084 92.712) and DEF M4 (0 92.64 0.084 92.664) differ
   check_abstract: FAIL 1 differences (pins 1), exact to 1 database unit (0.001 um), in 7 s

The abstract then obstructed M9 over the whole die, its supply pins
included. It now leaves M9 to the supply pins, and the check holds every
layer that carries other shapes under an obstruction and allows none over a
pin. On the layout of ``hold-1``, a copy of the new LEF with an M9
obstruction over the die fails::

   check_abstract: obstructions: M9: LEF OBS covers 15 pin area(s), such as (5.36 2.151 6.96 187.929), on a layer that holds pins alone
   check_abstract: FAIL 1 differences (obstructions 1), exact to 1 database unit (0.001 um), in 5 s

On the layout of ``hold-1`` all three pass with the same counts.

What they leave out
-------------------

The GDS is streamed from the same DEF, so the DEF and GDS comparison checks
the merge and the labels. The abstract check does not read the cells' or the
SRAMs' own metal, and whether the chip's router can reach each pin was not
checked. The hand-off constraints are compared with the reconvergence credit
off on both sides, because a chip cannot take that credit at the macro's
boundary.
