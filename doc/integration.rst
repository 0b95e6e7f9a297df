Integrating the CFR engine
==========================

The engine is delivered as a hard macro, one instance for each of the 16
transmit chains. It is 161.946 x 190.080 um, takes its supplies on M9, has
its signal pins on the west and north edges, and is timed at the chip level
through its two Liberty models. This page describes release 1.1, the
step-scale ECO on the 1.0 layout, and `Changes from release 1.0`_ lists what
differs for integration. Releases 1.2, 1.3, 1.4, 1.6 and 1.7 add parts in
the same slot, each described in a section of its own: `The 1.25 GHz
grade`_, `The low-power part`_, `The low-power 1.25 GHz grade`_,
`The spare-cell part`_ and `The STOPPED-event part`_. ``make step-scale`` writes the views of 1.1 into
``build/cfr_step_scale/handoff`` (``make handoff`` those of 1.0 into
``build/cfr/handoff``). The release records in ``runs/`` give the SHA-256 of
every file, so that you can tell which build you received.

=======================  ======================================================
File                     Content
=======================  ======================================================
``cfr.gds``              layout, with the SRAMs as empty cells of the platform
``cfr.lef``              abstract: outline, pins, obstructions
``cfr_ss.lib``           timing model at SS (0.63 V, 100 C), for setup
``cfr_ff.lib``           timing model at FF, for hold
``cfr.v``                final netlist, with the scan chains
``cfr.spef``             parasitics of the final layout
``cfr_func_ss.sdc``      boundary constraints, functional mode, SS
``cfr_func_ff.sdc``      boundary constraints, functional mode, FF
``cfr_shift_ss.sdc``     boundary constraints, scan shift, SS
``cfr_shift_ff.sdc``     boundary constraints, scan shift, FF
``pin_order.txt``        edge, layer and order of every signal pin
=======================  ======================================================

Each timing model is written in a session that holds its corner alone, from
constraints without the ports' driving cells, so that the chip's own drivers
are timed once. The models hold the clock insertion delay in their arcs, so
you must time them with propagated clocks. With an ideal clock the timer
moves the edge to the registers inside the model by the model's clock-tree
arc, and the insertion delay counts twice.

One layout gives the same bytes in every hand-off file, whatever folder,
host or time it is built in, so you can compare two deliveries by their
SHA-256 alone. The constraints name the layout and parasitics they were
written from by file name and SHA-256, not by path. The netlist and the
parasitics are copied as the final stage writes them, which is without a
path and with an empty SPEF date. After the copy, ``make handoff`` runs
``scripts/check_handoff_location.py``, which fails if any of the eleven
files holds the build or repository folder, any other absolute path, a date,
a time of day, a GDS time stamp, or the user or host name of the build.
Note that the LEF, Liberty and SPEF files name the router's version, so a
build with another version differs in that line.

Placement
---------

Place the macro with its west edge toward the data spine. Both streams use
the west edge, on M4 and M6, the input stream in the north half and the
output stream in the south half, each in bit order. Clocks, resets,
AXI4-Lite, the interrupt and scan use the north edge on M5 and M7.
``pin_order.txt`` lists the west edge from north to south and the north edge
from west to east, in the macro's own frame.

==============  =============================================================
Orientation     Effect on the pins
==============  =============================================================
R0              as listed: streams on the west edge, the rest on the north
MY              streams on the east edge in the listed order, the north pins
                in reverse order, for a spine east of the macro
MX              streams on the west edge in reverse order, the north pins on
                the south edge in the listed order
R180            streams on the east edge in reverse order, the north pins on
                the south edge in reverse order
==============  =============================================================

All four orientations leave the models and the port budgets unchanged. The
budgets assume about 20 um of wire to the modulator and about 60 um across
the spine, so the stream edge must face the spine. Under MY and R180 the M9
supply stripes move as well, so the instance must be placed where they meet
the chip's mesh (see Power).

Leave 2 um round the macro free of the chip's cells, as the block leaves
round its own SRAMs, and 10 um along the pin edges, so that the wires to
262 pins on the west edge and 128 on the north edge can leave without a
detour. The macro's own cells keep 2.16 um inside its outline on every side.

The abstract obstructs M1 to M8 over the whole die, so the chip may route
over the macro on M9 only. The M9 supply stripes are pins, and signal wires
on M9 must keep clear of them (see Power).

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two in the chip's clock unit,
with every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``. Paths
between the two clocks inside the macro have no synchronizers.

The macro's constraints allow 10 ps between the arrivals of the two clocks at
its pins, and add that to the uncertainty of every path between them. The
chip's clock plan must hold the two pins of every instance within 10 ps of
each other, and the chip's timing must check it: at SS and at FF, for each of
the 16 instances, take the early and the late rising arrival at its
``core_clk`` pin and at its ``cfg_clk`` pin for the same source edge, and fail
if the two early or the two late arrivals differ by more than 10 ps.

The clock trees inside the macro add this insertion delay from the pin to
the registers (``report_clocks`` in ``make checks``, on the build of the
release, mean of the early and late arrival):

==========  ======  ==========  ==========  ==========  ============
Clock       Corner  Registers   Min (ps)    Mean (ps)   Max (ps)
==========  ======  ==========  ==========  ==========  ============
core_clk    SS      9,063       220.7       229.0       240.5
cfg_clk     SS      250         231.8       234.3       237.6
core_clk    FF      9,063       130.4       137.5       146.9
cfg_clk     FF      250         137.0       139.5       141.8
==========  ======  ==========  ==========  ==========  ============

The nine SRAMs are clocked ahead of the registers, 84.4 to 179.1 ps after the
pin at SS and 58.7 to 108.2 ps at FF, because their views ask for 50 ps of
hold on every input.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous to their clocks and active
low. Drive each from a reset synchronizer on its own clock. Hold
``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``cfg_rst_n`` for
at least 4 ``cfg_clk`` cycles. The interface document says what each reset
alone does to traffic and to register accesses.

Port budgets
------------

The macro was closed against these budgets, counted from the mean clock
arrival at its registers. Minimum delays are 0.

===================  =========  ==========  ====================================
Ports                Clock      Delay (ps)  Outside driver and load
===================  =========  ==========  ====================================
``s_axis_*``         core_clk   355         BUFx2_ASAP7_75t_L, 4 fF
``m_axis_*``         core_clk   445         BUFx2_ASAP7_75t_L, 12 fF
``s_axil_*``, irq    cfg_clk    980         BUFx2_ASAP7_75t_L, 8 fF
``core_rst_n``       core_clk   445         BUFx2_ASAP7_75t_L
``cfg_rst_n``        cfg_clk    980         BUFx2_ASAP7_75t_L
``scan_*``           core_clk   445         chain 7 on cfg_clk, 980
===================  =========  ==========  ====================================

Every port has a buffer inside the macro, and every port register is
ungated. The hand-off constraints restate each budget as a number at each
corner, counted from the clock edge at the macro's pins: the budget plus the
arrival at the reference register for inputs, and less it for outputs. They
source nothing and name no pin inside the macro. ``make handoff-sdc-check``
shows that they give the port slacks of the working constraints within
0.01 ps on the flat layout, with the reconvergence credit off on both sides.
With that credit on, as in sign-off, output slacks inside the macro are up
to 10.7 ps (core_clk) and 25.4 ps (cfg_clk) better than the hand-off
constraints give at SS, because the reference register shares part of the
tree with the launching one. The hand-off constraints are therefore the
stricter of the two.

Timing models
-------------

``make liberty-check`` times the flat layout with its parasitics and the
Liberty model of the same corner, each at a boundary with the hand-off
constraints, and compares every arc of every port group (setup and hold at
the inputs, clock to output at the outputs, both early and late). It fails on
an arc that differs by more than 2 ps, on a port that the model lacks and on
a line that it cannot read. On the 1.1 build of ``runs/eco-1.rst`` it passed
with every arc of 388 ports within 2.0 ps at both corners; on the 1.0
release build it gave:

==========  =====  ==========  ==============  ==============================
Corner      Ports  Arcs        Largest (ps)    Arc
==========  =====  ==========  ==============  ==============================
SS          388    760         0.95            ``s_axil_awaddr[4]`` setup
FF          388    760         0.86            ``s_axil_awaddr[4]`` setup
==========  =====  ==========  ==============  ==============================

The model's tables are sampled at fixed slews and loads and interpolated
between them, and the model's pin capacitance stands in for the port net
that the flat layout times. These differences stay under 1 ps on this
layout. The 2 ps tolerance is twice that and a quarter of the 8 ps hold
uncertainty, so an error inside it is covered by margin that the chip
already carries, while a table error of a few percent shows at once (a 5%
scaling of one table moved its arc by 19 ps). The eight inputs that the
macro does not read (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and
``s_axil_wstrb``) have no arcs in either.

Power
-----

VDD and VSS reach the macro on its M9 mesh, which is also its supply pins:
vertical stripes 1.6 um wide from y = 2.151 to 187.929 um, with VSS centred
at x = 6.16 + 21.6 k um (k = 0 to 7) and VDD at x = 9.36 + 21.6 k um
(k = 0 to 6), in the macro's frame. Connect the chip's M9 grid by overlapping
these stripes at the same x and width. Signal wires on M9 fit in the 16.8 um
between a VDD stripe and the next VSS stripe, and at the edges, but not in
the 1.6 um gap inside a VSS and VDD pair.

=================================  ===========  ==================================
Figure (1.1, ``runs/eco-1.rst``)   Value        Source
=================================  ===========  ==================================
Power at the bench workload        68.26 mW     sign-off, ``power`` (1.0: 68.09)
of it in the SRAMs                 52.74 mW     sign-off, from the macro powers
of it in the clock network         3.09 mW      sign-off, ``power``
Leakage                            1.22 mW      sign-off, ``power``
Static drop at the workload        1.42 %       sign-off, ``ir``, fed on its pins
Limit per rail                     3 %          specification
Share left to the chip's grid      1.58 %       3 % less the macro's own drop
=================================  ===========  ==================================

The macro's drop is measured with ideal supplies on its own M9 pins. The
chip's grid and the macro share the 3% limit, because their drops add, so the
chip's grid may drop at most 1.58% (11 mV at 0.7 V) from the bumps to the
macro's pins at the workload.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects
shift in every scan flip-flop and opens every clock gate. Shift runs at
200 MHz on both clocks (``cfr_shift_*.sdc``).

=====  ==========  ============  ============  ===================================
Chain  Clock       1.1           1.0           Data at ``scan_out`` in 1.1
=====  ==========  ============  ============  ===================================
0      core_clk    1,282         1,282         as shifted in
1      core_clk    1,283         1,283         inverted
2      core_clk    1,301         1,283         inverted
3      core_clk    1,307         1,283         inverted
4      core_clk    1,307         1,283         inverted
5      core_clk    1,300         1,283         as shifted in
6      core_clk    1,283         1,283         inverted
7      cfg_clk     250           234           as shifted in
=====  ==========  ============  ============  ===================================

Each scan flip-flop shifts QN = !SI, and some chain paths hold inverters of
their own, so what ``scan_out`` delivers follows the inversions that
``make checks`` traces in the final netlist (``runs/eco-1.rst`` lists them),
not the chain length alone. ``make checks`` shifts a pattern through every
chain of the final netlist and compares it at the output. The chain list of
a build is ``reports/scan_chains.txt`` in its folder.

Changes from release 1.0
------------------------

Release 1.1 keeps the outline, every pin, the pin order, the supply pins and
the port budgets of 1.0, so a 1.0 instance is replaced in place. What
differs:

- ``STEP_SCALE`` at 0x01C (interface document, Registers); 1.0 answers
  SLVERR there.
- Scan: chains 2 to 5 and 7 are longer (table above); ``scan_out[5]`` now
  delivers the pattern as shifted in, where 1.0's chain 5 inverted it.
- Timing models: of 1,178 arcs, 75 moved by more than 2 ps at SS and 57 at
  FF (``scripts/compare_liberty.py``), all on ``cfg_clk``. The largest:

  =======================================  ============  ============
  Arc                                      SS (ps)       FF (ps)
  =======================================  ============  ============
  ``cfg_clk`` minimum period               +100.4        +42.6
  ``scan_en`` setup to ``cfg_clk``         +22.8         +14.6
  ``s_axil_awaddr[2]`` setup               +15.6         +8.2
  ``s_axil_rdata[0]`` clock to output      +13.9         +7.2
  =======================================  ============  ============

  Re-time the chip with the 1.1 models; the port budgets still hold inside
  the macro (sign-off of 1.1).
- Clock insertion delay: within 1.3 ps of 1.0 on ``core_clk`` and 1.3 ps
  higher on ``cfg_clk`` at SS (means above).
- Power at the workload: 68.26 mW against 68.09 mW.

The 1.25 GHz grade
------------------

The grade is the 1.1 function closed at 1.25 GHz (``core_clk`` 800 ps,
``cfg_clk`` 1,600 ps, shift still 5 ns). It keeps 1.1's outline, every pin
shape, the pin order and the M9 supply pins, so its abstract is 1.1's and an
instance takes either part in place. Its cell is ``cfr`` too, so swap the
part by its files, not by the instance's master. ``make grade`` writes them
into ``build/cfr_1g25/handoff``:

===============================  ================================================
File                             Content
===============================  ================================================
``cfr_1g25.gds``                 layout
``cfr_1g25.lef``                 abstract, byte-identical to 1.1's ``cfr.lef``
``cfr_1g25_ss.lib``              timing model at SS, library ``cfr_1g25_ss``
``cfr_1g25_ff.lib``              timing model at FF, library ``cfr_1g25_ff``
``cfr_1g25.v``                   final netlist, with the scan chains
``cfr_1g25.spef``                parasitics of the final layout
``cfr_1g25_func_ss.sdc``, ...    boundary constraints of each mode and corner
``cfr_1g25_pin_order.txt``       pin order, the same as 1.1's
===============================  ================================================

The port budgets above hold in picoseconds, so the macro's share of each
cycle shrinks: 418 ps inside for ``s_axis_*``, 328 ps for ``m_axis_*``
and ``core_rst_n``, 593 ps for ``s_axil_*``, ``cfg_rst_n`` and ``irq``. The
10 ps rule between the two clock pins and the reset rules stay as they are.

Clock insertion delay of the grade (``report_clocks`` on the grade's build):

==========  ======  ==========  ==========  ==========  ============
Clock       Corner  Registers   Min (ps)    Mean (ps)   Max (ps)
==========  ======  ==========  ==========  ==========  ============
core_clk    SS      9,061       223.8       231.4       242.6
cfg_clk     SS      250         218.7       221.6       223.0
core_clk    FF      9,061       131.6       139.3       151.8
cfg_clk     FF      250         128.3       130.9       133.1
==========  ======  ==========  ==========  ==========  ============

The SRAMs are clocked 87.8 to 186.3 ps after the pin at SS and 61.2 to
117.3 ps at FF. The clock reaches the flip-flops with a slew of at most
44.3 ps at SS; the SRAM clock pins see up to 72.2 ps (SB0).

Supply. Sign-off measures the grade's own static drop with ideal supplies on
its M9 pins, and its internal grid is denser than 1.1's (M5, M7 and M8 at
half the pitch), so its drop is lower although it draws more current:

===================================  ============  ============
Figure                               Grade         1.1
===================================  ============  ============
Power at the bench workload          76.20 mW      68.26 mW
of it in the SRAMs                   58.54 mW      52.74 mW
of it in the clock network           3.53 mW       3.09 mW
Leakage                              1.23 mW       1.22 mW
Current per rail (power / 0.7 V)     108.9 mA      97.5 mA
Static drop, VDD and VSS             0.60 %        1.42 %
Share left to the chip's grid        2.40 %        1.58 %
===================================  ============  ============

The grade's own drop is below the 1.07% that keeps a chip grid built for
1.1 usable: that grid drops about 1.76% at the grade's 76.20 mW, and about
1.93% at the grade's power bound of 83.4 mW, so the sum stays at or below
2.53% of the 3%. A chip built for 1.1 needs no change to its grid.

Scan. The chains are new, and so are their inversions; regenerate the
tester's patterns for the grade:

=====  ==========  ============  ============  ===================================
Chain  Clock       Grade         1.1           Data at ``scan_out`` in the grade
=====  ==========  ============  ============  ===================================
0      core_clk    1,294         1,282         as shifted in
1      core_clk    1,294         1,283         as shifted in (1.1: inverted)
2      core_clk    1,295         1,301         inverted
3      core_clk    1,294         1,307         as shifted in (1.1: inverted)
4      core_clk    1,295         1,307         inverted
5      core_clk    1,294         1,300         as shifted in
6      core_clk    1,295         1,283         inverted
7      cfg_clk     250           250           as shifted in
=====  ==========  ============  ============  ===================================

Timing models. Of 1,178 arcs, 1,160 moved by more than 2 ps against 1.1 at
SS and 1,131 at FF (``scripts/compare_liberty.py``), so re-time the chip
with the grade's models. The port buffers now stand beside their pins, so
the wire from a pin to its first flip-flop lies inside the arc instead of in
the pin's load: the input pin capacitances fell (``s_axis_tdata`` at most
1.74 fF against 10.23 fF) and some setup arcs grew. The largest moves at SS:

=========================================  ============
Arc                                        SS (ps)
=========================================  ============
``scan_en`` setup to ``core_clk``          +194.4
``s_axis_tdata[12]`` setup                 +88.6
``s_axil_rdata[9]`` clock to output        -122.2
``core_clk`` minimum period                -85.1
``m_axis_tready`` setup                    -80.6
``cfg_clk`` minimum period                 -65.3
=========================================  ============

``scan_en`` now needs 319 ps of setup at SS: the grade bounds its network by
the 5 ns shift cycle rather than by the functional period, since no mode
switches it at speed. The models agree with the flat layout within 0.53 ps
at SS and 0.34 ps at FF.

The low-power part
------------------

The low-power part of release 1.3 is the 1.1 function at 1.125 GHz with
each SRAM's clock gated by its chip enable. It keeps 1.1's outline, every
pin shape, the pin order and the M9 supply pins, and its cell is ``cfr``, so
an instance takes it in place of 1.1 by its files. ``make low-power``
writes them into ``build/cfr_low_power/handoff``:

===================================  ================================================
File                                 Content
===================================  ================================================
``cfr_low_power.gds``                layout
``cfr_low_power.lef``                abstract, pins and outline equal to 1.1's
``cfr_low_power_ss.lib``             timing model at SS, library ``cfr_low_power_ss``
``cfr_low_power_ff.lib``             timing model at FF, library ``cfr_low_power_ff``
``cfr_low_power.v``                  final netlist, with the scan chains
``cfr_low_power.spef``               parasitics of the final layout
``cfr_low_power_func_ss.sdc``, ...   boundary constraints of each mode and corner
``cfr_low_power_pin_order.txt``      pin order, the same as 1.1's
===================================  ================================================

Ports, port budgets, resets and the 10 ps rule between the clock pins are
1.1's. The part's constraints hold every clock path to 88 ps of transition
in both modes, and the hand-off constraints carry that limit to your clock
at the macro's pins.

SRAMs. Each SRAM sees a clock edge only in a cycle with its chip enable
high. In an idle cycle its clock pin stays low, it writes nothing and its
read data holds the last word read. In shift (``scan_en`` high) every gate
is open, so the SRAMs see every edge as in 1.1; their chip enables then
follow the shifted registers, so load the twiddle and tone tables again
after scan test, as for 1.1. While ``core_rst_n`` is held the chip enables
are low and the SRAMs see no edge; before the first reset edge they may see
edges, as every SRAM did in 1.1. The gates are clocked ahead of the
registers, so ``scan_en`` must settle within the shift cycle before the
first capture edge, as the timing model's ``scan_en`` setup states.

Clock insertion delay of the part (``report_clocks`` on the part's build):

==========  ======  ==========  ==========  ==========  ============
Clock       Corner  Registers   Min (ps)    Mean (ps)   Max (ps)
==========  ======  ==========  ==========  ==========  ============
core_clk    SS      9,063       224.8       236.8       259.9
cfg_clk     SS      250         264.4       266.0       267.6
core_clk    FF      9,063       132.7       142.6       156.6
cfg_clk     FF      250         155.5       157.7       159.7
==========  ======  ==========  ==========  ==========  ============

The SRAMs are clocked 90.7 to 170.0 ps after the pin at SS and 60.1 to
105.9 ps at FF (1.1: 84.4 to 179.1 and 58.7 to 108.2 ps), each through its
own gate. The worst slew on the tree is 73.6 ps at SS, at the tone table's
clock pin, under the 88 ps limit.

Supply. The part draws less than 1.1 at the same drop:

===================================  ============  ============
Figure                               Part          1.1
===================================  ============  ============
Power at the bench workload          49.98 mW      68.26 mW
of it in the SRAMs                   35.98 mW      52.74 mW
of that on the SRAM clock pins       10.58 mW      27.23 mW
of it in the clock network           3.00 mW       3.09 mW
Leakage                              1.22 mW       1.22 mW
Current per rail (power / 0.7 V)     71.4 mA       97.5 mA
Static drop, VDD and VSS             1.36, 1.42 %  1.42 %
Share left to the chip's grid        1.58 %        1.58 %
===================================  ============  ============

The SRAM figure holds the 24.00 mW of fixed macro power that the
specification adds to each instance, whatever the design does, so the
gating takes 16.65 mW off its clock pins and leaves the rest. A chip grid
built for 1.1 drops less with the part, since it carries 27% less current.

Scan. The chains are new; regenerate the tester's patterns for the part:

=====  ==========  ============  ============  ===================================
Chain  Clock       Part          1.1           Data at ``scan_out`` in the part
=====  ==========  ============  ============  ===================================
0      core_clk    1,294         1,282         as shifted in
1      core_clk    1,295         1,283         inverted
2      core_clk    1,295         1,301         inverted
3      core_clk    1,294         1,307         as shifted in (1.1: inverted)
4      core_clk    1,295         1,307         inverted
5      core_clk    1,295         1,300         inverted (1.1: as shifted in)
6      core_clk    1,295         1,283         inverted
7      cfg_clk     250           250           as shifted in
=====  ==========  ============  ============  ===================================

Timing models. Of 1,178 arcs, 1,092 moved by more than 2 ps against 1.1 at
SS and 1,025 at FF (``scripts/compare_liberty.py``), so re-time the chip
with the part's models. The cfg_clk tree is trimmed to meet core_clk at the
exchange registers, and it now sits 31.7 ps later than 1.1's at SS, which
moves the ``s_axil_*`` arcs. The largest moves at SS:

=========================================  ============
Arc                                        SS (ps)
=========================================  ============
``scan_en`` setup to ``core_clk``          +100.4
``s_axil_rdata[1]`` clock to output        +87.6
``s_axis_tdata[110]`` setup                +76.9
``m_axis_tready`` setup                    -73.1
=========================================  ============

``scan_en`` now also reaches the SRAM gates, which are clocked ahead of the
registers, so its setup grew by about 100 ps. The models agree with the
flat layout within 2 ps at both corners (``make liberty-check``).

The low-power 1.25 GHz grade
----------------------------

The low-power grade of release 1.4 is the 1.25 GHz grade of release 1.2
with each SRAM's clock gated by its chip enable, as in the low-power part.
It keeps 1.2's outline, every pin shape, the pin order and the M9 supply
pins, its LEF equals 1.2's byte for byte, and its cell is ``cfr``, so an
instance takes it in place of 1.2 by its files. ``make grade-low-power``
writes them into ``build/cfr_1g25_low_power/handoff``:

=========================================  ===================================================
File                                       Content
=========================================  ===================================================
``cfr_1g25_low_power.gds``                 layout
``cfr_1g25_low_power.lef``                 abstract, equal to 1.2's
``cfr_1g25_low_power_ss.lib``              timing model at SS, library ``cfr_1g25_low_power_ss``
``cfr_1g25_low_power_ff.lib``              timing model at FF, library ``cfr_1g25_low_power_ff``
``cfr_1g25_low_power.v``                   final netlist, with the scan chains
``cfr_1g25_low_power.spef``                parasitics of the final layout
``cfr_1g25_low_power_func_ss.sdc``, ...    boundary constraints of each mode and corner
``cfr_1g25_low_power_pin_order.txt``       pin order, the same as 1.2's
=========================================  ===================================================

Ports, port budgets, resets, the 800 and 1,600 ps periods and the 10 ps
rule between the clock pins are 1.2's. The part's constraints hold every
clock path to 80 ps of transition in both modes, and the hand-off
constraints carry that limit to your clock at the macro's pins.

SRAMs. Each SRAM sees a clock edge only in a cycle with its chip enable
high. In an idle cycle its clock pin stays low, it writes nothing and its
read data holds the last word read. In shift (``scan_en`` high) every gate
is open, so the SRAMs see every edge as in 1.2; load the twiddle and tone
tables again after scan test. While ``core_rst_n`` is held the chip
enables are low and the SRAMs see no edge.

``scan_en`` must be held at 0 in functional mode. Neither mode of the
macro times it, because it is held constant in each, and the SRAM gates are
clocked ahead of the registers. Its setup arc to ``core_clk`` in the timing
model is 522.2 ps at SS and 301.1 ps at FF (1.2: 319.1 and 204.0 ps), so a
chip that times ``scan_en`` in functional mode would see a new violation
at 800 ps.

Clock insertion delay of the part (``report_clocks`` on the part's build):

==========  ======  ==========  ==========  ==========  ============
Clock       Corner  Registers   Min (ps)    Mean (ps)   Max (ps)
==========  ======  ==========  ==========  ==========  ============
core_clk    SS      9,060       229.6       235.7       244.6
cfg_clk     SS      250         237.4       239.6       242.2
core_clk    FF      9,060       131.6       141.2       150.4
cfg_clk     FF      250         141.1       142.9       145.2
==========  ======  ==========  ==========  ==========  ============

The SRAMs are clocked 143.3 to 181.4 ps after the pin at SS and 88.2 to
113.3 ps at FF (1.2: 87.8 to 186.3 and 61.2 to 117.3 ps), each through a
tap buffer and its own gate. The worst slew on the tree is 69.3 ps at SS
and 56.6 ps at FF, under the 80 ps limit. The cfg_clk tree sits 18.0 ps
later than 1.2's at SS, because it is trimmed to meet core_clk at the
exchange registers.

Supply. The part draws 27% less than 1.2:

===================================  ============  ============
Figure                               Part          1.2
===================================  ============  ============
Power at the bench workload          55.85 mW      76.20 mW
of it in the SRAMs                   39.92 mW      58.54 mW
of that on the SRAM clock pins       11.76 mW      30.26 mW
of it in the clock network           3.55 mW       3.53 mW
Leakage                              1.23 mW       1.23 mW
Current per rail (power / 0.7 V)     79.8 mA       108.9 mA
Static drop, VDD and VSS             0.49, 0.51 %  0.60 %
Share left to the chip's grid        2.49 %        2.40 %
===================================  ============  ============

A chip grid built for 1.1, which drops about 1.76% at 1.2's 76.20 mW,
drops about 1.29% at the part's 55.85 mW and 1.37% at its 59.0 mW bound,
so with the part's own drop the sum stays under 1.9% of the 3%.

Scan. The chains are new; regenerate the tester's patterns for the part:

=====  ==========  ============  ============  ===================================
Chain  Clock       Part          1.2           Data at ``scan_out`` in the part
=====  ==========  ============  ============  ===================================
0      core_clk    1,294         1,294         as shifted in
1      core_clk    1,294         1,294         as shifted in
2      core_clk    1,294         1,295         as shifted in (1.2: inverted)
3      core_clk    1,295         1,294         inverted (1.2: as shifted in)
4      core_clk    1,294         1,295         as shifted in (1.2: inverted)
5      core_clk    1,294         1,294         as shifted in
6      core_clk    1,295         1,295         inverted
7      cfg_clk     250           250           as shifted in
=====  ==========  ============  ============  ===================================

Timing models. Of 1,178 arcs, 1,119 moved by more than 2 ps against 1.2 at
SS and 1,094 at FF (``scripts/compare_liberty.py``), so re-time the chip
with the part's models. The largest moves at SS:

=========================================  =======================
Arc                                        SS (ps)
=========================================  =======================
``scan_en`` setup to ``core_clk``          +203.4 to +205.5
``scan_en`` setup to ``cfg_clk``           +105.9 to +108.0
``s_axil_rdata[9]`` clock to output        +16.3 to +90.5
``s_axis_tdata[109]`` setup                -86.9 to -72.4
=========================================  =======================

The ``s_axil_*`` arcs follow the later cfg_clk tree. The models agree with
the flat layout within 2 ps at both corners (``make liberty-check``).

The spare-cell part
-------------------

The spare-cell part of release 1.6 is the low-power grade of release 1.4
laid out again with 1,098 spare cells in 82 groups, so that a later change
of function can be made in the metal and via layers alone. Its function,
ports, port budgets, clocks and constraints are 1.4's. Its LEF and pin order
equal 1.4's (and 1.2's) byte for byte and every macro stands where 1.4's
does, so an instance takes it in place of 1.2 or 1.4 by its files.
``make spares`` writes them into ``build/cfr_1g25_low_power_spares/handoff``,
named as 1.4's with ``cfr_1g25_low_power_spares`` in place of
``cfr_1g25_low_power``.

Spare cells. Each group holds a scan flip-flop, 11 gates and a tie cell
(``doc/floorplan.rst``, section Spare cells). 112 of the cells are
flip-flops, 80 of them on ``core_clk`` across the die and a cluster of 16
``cfg_clk`` and 16 ``core_clk`` ones at the register block. The gates'
inputs are tied low and their outputs are open, and the flip-flops take a
constant 0 at D and sit in the scan chains, so the macro's function, its
Liberty models and its boundary constraints do not see them. They add no
pin and no arc. The layout, the netlist and the parasitics hold them.

Scan. The spare flip-flops make the chains longer, so regenerate the
tester's patterns for the part. Every chain has an even length and passes
its data to ``scan_out`` as shifted in:

=====  ==========  ============  ============  ================
Chain  Clock       Part          1.4           Spare flip-flops
=====  ==========  ============  ============  ================
0      core_clk    1,308         1,294         22
1      core_clk    1,308         1,294         10
2      core_clk    1,308         1,294         6
3      core_clk    1,308         1,295         7
4      core_clk    1,308         1,294         6
5      core_clk    1,308         1,294         14
6      core_clk    1,308         1,295         31
7      cfg_clk     266           250           16
=====  ==========  ============  ============  ================

Supply. The field draws 0.38 mW, mostly on the spare flip-flops' clock pins
and the tree buffers that reach them:

===================================  ============  ============
Figure                               Part          1.4
===================================  ============  ============
Power at the bench workload          56.24 mW      55.85 mW
of it in the clock network           3.71 mW       3.55 mW
of it in the spare cells             0.16 mW       none
Leakage                              1.23 mW       1.23 mW
Static drop, VDD and VSS             0.53, 0.51 %  0.49, 0.51 %
===================================  ============  ============

A chip grid built for 1.1 drops about 1.30% at the part's 56.24 mW and
1.37% at the 59.0 mW bound, so with the part's own drop the sum is about
1.8% of the 3% at the workload and 1.9% at the bound.

Clocks. The tree is the part's own. Its insertion delay at the registers is
220.5 to 238.1 ps (mean 228.1) on ``core_clk`` and 214.5 to 219.4 ps on
``cfg_clk`` at SS, and 127.9 to 144.3 ps and 126.1 to 131.8 ps at FF. The
register skew is 17.7 ps at SS and 16.4 ps at FF, the worst slew on the tree
49.6 ps at SS and 41.2 ps at FF, and no SRAM input carries a hold cell.

Timing models. Of 1,178 arcs, 1,117 moved by more than 2 ps against 1.4 at
SS and 1,032 at FF (``scripts/compare_liberty.py``), so re-time the chip
with the part's models. The largest moves are the ``scan_en`` setup arcs,
96 to 98 ps shorter at SS to ``core_clk``, and the ``s_axil_awaddr`` setup
arcs to ``cfg_clk``, up to 83 ps longer at SS, because the register block's
flip-flops and the cfg_clk tree were placed again around the cluster. The
models agree with the flat layout within 2 ps at both corners
(``make liberty-check``).

A metal-only change on the part lifts spare inputs off their tie nets and
connects spare outputs. It changes the netlist, the models and the
constraints that the change touches, and a change the size of 1.1's step
scale still needs a new layout.

The STOPPED-event part
----------------------

The part of release 1.7 is the 1.6 part with the STOPPED event added in its
metal and via layers (``doc/stop_event_eco.rst``): ``EVENTS`` bit 2 and
``IRQ_ENABLE`` bit 2, as the interface document gives them. It uses 23 of
the 1,098 spare cells. No cell was added, moved or resized, so a chip that
holds 1.6 can take 1.7 with new metal and via masks alone. ``make
stop-event`` writes its files into
``build/cfr_1g25_low_power_stop_event/handoff``, named as 1.6's with
``cfr_1g25_low_power_stop_event`` in place of ``cfr_1g25_low_power_spares``.

What changes for a chip that swaps 1.6 for 1.7:

- Software. ``IRQ_ENABLE`` bit 2 resets to 0, so ``irq`` behaves as in 1.6
  until it is set. ``EVENTS`` bit 2 reads 1 after each stop, including the
  stop that a cfg reset causes on a running engine. Software that compares
  whole ``EVENTS`` or ``IRQ_ENABLE`` words with 1.6's values must mask bit
  2.
- Abstract. The LEF and the pin order equal 1.6's byte for byte, and the
  ports, pins and outline are 1.6's.
- Timing models. Against 1.6, 3 of the 1,178 arcs at SS and 2 at FF move by
  more than 0.5 ps, the largest by 2.1 ps (``cfg_clk``'s minimum period).
  Re-time the chip with the part's models all the same.
- Clocks, scan and supply. The clock tree, the chains and their order are
  1.6's, and the used spare flip-flops stay in their chains. Five of them now
  capture functional data, so regenerate the tester's capture patterns.
  Power, its clock share and the drop are 1.6's within 0.01 mW and 0.01%.
- GDS, netlist and parasitics. The metal and via shapes of 44 nets differ
  from 1.6, on M1 to M7 and V1 to V6; every other net and every base layer
  is unchanged.

The packed part
---------------

The packed part of release 1.8 has the function of the STOPPED-event part
of release 1.7, at the 800 ps and 1,600 ps periods of the low-power
1.25 GHz grade, with its tone and twiddle tables in smaller memories (the
specification's Memories section). It is not a drop-in for the slot of
releases 1.0 to 1.7. Its outline is smaller, so the chip places a new
abstract: 157.734 x 181.44 um (28,619.3 um2) in place of 161.946 x 190.08 um
(30,782.7 um2). The ports and their order along each edge are 1.7's, on
shorter edges, and the pin order file equals 1.7's. ``make packed`` writes
its files into ``build/cfr_1g25_low_power_packed/handoff``, named as 1.7's
with ``cfr_1g25_low_power_packed`` in place of
``cfr_1g25_low_power_stop_event``.

Placement. The 262 stream pins stand on the west edge at a pitch of
0.656 um and the 128 control pins on the north edge at 0.885 um, between SB0
and the upper register file, each on its layer as in 1.7. The supply pins
are M9 stripes 1.6 um wide, VSS centred at x = 6.16 + 21.6 k um and VDD at
x = 9.36 + 21.6 k um (k = 0 to 6), from y = 2.151 um up to 179.76 um (VSS)
and 179.289 um (VDD), in the macro's frame. The abstract obstructs M1 to M8
over the whole die, as in the other parts.

Software, clocks and resets. Every register, port budget, reset and
constraint is 1.7's, and so is ``scan_en``, which must be held at 0 in
functional mode. The tables' behaviour at the ports is 1.7's. Inside, the
register files see a read clock edge only when the table is read and a
write clock edge only when it is written, so after a write their read data
holds the last word read, where 1.7's macro gave the old word of the
written address. No unit reads table data after a write. In shift every
gate is open, so load the tables again after scan test.

Clock insertion delay (the project's clock report on the final layout):

==========  ======  ==========  ==========  ==========  ============
Clock       Corner  Registers   Min (ps)    Mean (ps)   Max (ps)
==========  ======  ==========  ==========  ==========  ============
core_clk    SS      9,167       233.1       240.7       249.7
cfg_clk     SS      268         234.8       236.7       238.4
core_clk    FF      9,167       139.5       145.7       151.6
cfg_clk     FF      268         139.2       140.5       142.0
==========  ======  ==========  ==========  ==========  ============

The 13 SRAM clock pins are clocked 108.9 to 236.9 ps after the pin at SS and
68.2 to 144.8 ps at FF, each behind its own gate and tap buffer, and no SRAM
input carries a hold cell. The worst slew on the tree is 64.6 ps at SS and
51.9 ps at FF, under the 80 ps limit, and the register skew is 16.6 ps at
SS and 12.1 ps at FF.

Supply. The part draws 1.64 mW more than 1.7, on the clock pins and the
leakage of its two extra memories:

===================================  ============  ============
Figure                               Part          1.7
===================================  ============  ============
Power at the bench workload          57.88 mW      56.24 mW
of it in the SRAMs                   41.43 mW      39.92 mW
of that on the SRAM clock pins       13.04 mW      11.76 mW
of it in the clock network           3.80 mW       3.71 mW
Leakage                              1.49 mW       1.23 mW
Current per rail (power / 0.7 V)     82.7 mA       80.3 mA
Static drop, worst rail              0.64 %        0.53 %
Share left to the chip's grid        2.36 %        2.47 %
===================================  ============  ============

The chip's grid must be drawn for the new supply pins. A grid as stiff as
one built for 1.1, which dropped about 1.58% at 68.26 mW, drops about 1.34%
at the part's 57.88 mW and 1.37% at its 59.0 mW bound, so with the part's
own drop the sum is about 2.0% of the 3% at the bound. The part's own drop
stays under the 1.07% that the section on the 1.25 GHz grade leaves to the
macro.

Scan. The chains are new; regenerate the tester's patterns for the part.
A chain of odd length passes its data to ``scan_out`` inverted:

=====  ==========  ======  ================  ===================
Chain  Clock       Length  Spare flip-flops  Data at ``scan_out``
=====  ==========  ======  ================  ===================
0      core_clk    1,309   15                inverted
1      core_clk    1,310   14                as shifted in
2      core_clk    1,309   6                 inverted
3      core_clk    1,310   15                as shifted in
4      core_clk    1,309   10                inverted
5      core_clk    1,310   23                as shifted in
6      core_clk    1,310   19                as shifted in
7      cfg_clk     268     16                as shifted in
=====  ==========  ======  ================  ===================

Spare cells. The field follows 1.6's rules in the new rows, on an 18 um
grid: 88 groups of 1,176 cells, 118 of them flip-flops, within 12.23 um of
every placed cell. A later metal-only change works on them as on 1.6's.

Timing models. Re-time the chip with the part's models. Of 1,178 arcs, 1,135
moved by more than 2 ps against 1.7 at SS and 1,134 at FF
(``scripts/compare_liberty.py``). The largest moves at SS are the
``s_axil_rdata`` clock-to-output arcs, up to 77.7 ps shorter, and the
``s_axis_tdata`` setup arcs, up to 66.4 ps longer, since the register block
and the stream ports were placed again. The ``scan_en`` setup arc to
``core_clk`` is 390.7 to 407.6 ps at SS (1.7: 392.0 to 408.8 ps). The
models agree with the flat layout within 2 ps at both corners (``make
liberty-check``).

Estimates
---------

The SRAM views are typical only, and sign-off derates them by 10% at both
corners. These figures rest on them and are estimates: every setup and hold
slack on a path into or out of an SRAM, the SRAMs' clock advance above, the
power in the SRAMs and therefore the total power, and the static drop. The
Liberty models' arcs do not pass through the SRAMs, because every port
path starts or ends at a flip-flop.
