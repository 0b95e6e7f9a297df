synth-1: first full synthesis
=============================

This is the first synthesis of the whole RTL, at ``LANES`` = 4 and a
butterfly latency of 11, run by ``make synth``. It used the LVT cells at
SS, kept every register as the RTL writes it and kept every module apart,
so that each cell is counted in its own unit. Synthesis took 10 s on four
threads.

Size
----

The design has 47,572 standard cells and 9,051 flip-flops, against the
40,000 cells and 9,000 registers of the plan. The growth is in the peak
pass, whose scaler alone has 7,286 cells, and in the transform engine.

=============================  =======  ======  ==========  ==========
Unit (with its submodules)     Planned  Cells   Flip-flops  Area (um2)
=============================  =======  ======  ==========  ==========
``cfr_transform``              16,000   18,053  3,322       2,586.8
``cfr_peak``                   10,000   15,003  2,373       2,056.6
``cfr_gradient``               7,000    7,832   1,740       1,163.3
ingest, drain, buffer switch   3,500    3,649   881         535.1
sequencer, registers           3,500    2,631   697         376.8
bank switch, top                        404     38          54.8
Standard cells                 40,000   47,572  9,051       6,773.6
=============================  =======  ======  ==========  ==========

============================  ======  ==========  ==========
Module                        Cells   Flip-flops  Area (um2)
============================  ======  ==========  ==========
``cfr_twiddle_multiplier``    10,940  1,512       1,564.7
``cfr_peak``                  7,716   1,293       1,099.0
``cfr_scaler``                7,286   1,080       957.4
``cfr_gradient``              7,197   1,618       1,074.0
``cfr_transform``             4,767   1,346       701.8
``cfr_butterfly``             2,164   464         302.8
``cfr_registers``             1,637   444         237.6
``cfr_drain``                 1,423   413         217.0
``cfr_ingest``                1,413   411         205.3
``cfr_sequencer``             994     253         139.2
``cfr_buffer_switch``         813     57          112.8
``cfr_divider``               634     122         89.1
``cfr_bank_switch``           253     36          40.6
``cfr_transform_address``     181     0           17.2
``cfr``                       151     2           14.2
``cfr_clock_gate``            3       0           0.8
============================  ======  ==========  ==========

A trial placement of this netlist with the layout scripts gave 48,929
cells before the clock tree and hold repair. Four lanes is therefore the
value nearest the planned 50,000 placed cells, and ``LANES`` stays at 4.
The synthesized count is under half of the 100,000 cells that the
specification plans for.

Timing
------

By the estimate of the layout (wires, clock tree and port buffers) synthesis
meets the clock with 12 ps to spare. The timing report, with ideal clocks,
wires by fan-out and no repair, has a worst slack of -110 ps. All of the
worst endpoints start at the ``m_axis_tready`` port and pass 11 gates of
``cfr_drain`` to its read address (``u_drain/read_address[1]``), arriving
at 964 ps against a required time of about 854 ps.

The output stream leaves 445 ps of the period to the block, so this path
must be cut in the RTL by registering ``m_axis_tready`` in the skid buffer
before it reaches the address logic.

Settings compared
-----------------

========================  ======  ==========  ================  ==========
Setting                   Cells   SLVT cells  Estimated slack   Area (um2)
========================  ======  ==========  ================  ==========
LVT, medium effort        47,581  0           +12 ps            15,256.7
LVT and SLVT              45,378  7,932       +20 ps            15,037.1
LVT, high effort          47,131  0           +1 ps             15,178.0
========================  ======  ==========  ================  ==========

SLVT gains 8 ps by the estimate at 17 % of the cells, and high effort
trades its gain for area. Neither is worth its cost at synthesis, so the
default stays LVT at medium effort, and placement repair brings in SLVT
only where placed timing needs it.

Open
----

- ``cfr_sequencer`` reads its three-entry buffer arrays with two-bit
  pointers (a warning of synthesis at lines 135, 207, 245 and 331), so the RTL
  gives an unknown value at index 3. The equivalence check against the RTL
  then ends with no answer after its budget. With arrays of four entries
  the same check passes in 19 s, so the RTL must size or guard these
  arrays.
- Four nets drive 16 or more register data pins, such as the one to
  ``read_select_q``. Synthesis leaves their buffers to layout.
- Hold is not timed by synthesis.

Both RTL findings were fixed afterwards, as the record ``rtl-fix-1``
describes.
