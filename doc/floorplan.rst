CFR floorplan
=============

The engine is one flat block with nine SRAMs, and its floorplan follows the
data spine. Both streams enter and leave on the west edge, so the three symbol
buffers stand near it. The four transform banks sit in the centre with the
permutation and the twiddle multipliers around them, and the twiddle and tone
tables close the east side. Control, clocks, AXI4-Lite and scan come in on the
north edge above the sequencer and the registers.

The layout scripts are in ``flow/``. Each stage reads the checkpoint of the
stage before it from ``build/cfr/`` and writes its own, and you run them
through the Makefile (``make floorplan``, ``make power``, ``make gplace``,
``make place``). Design settings are in ``flow/settings.tcl``, arranged by
stage, and every size below comes from there.

Outline
-------

The core is sized from the synthesized netlist at a starting utilization of
53 %, counting the standard cells and the macros, with a height of 1.18 times
the width. ``flow/floorplan.tcl`` measures the cell area from the netlist,
derives the core, and prints both. A margin of 2.16 um surrounds the core,
which puts its corner on the site, row and M4 track grids at once.

================================  ================================  =====  ==========
Item                              Master                            Count  Area (um2)
================================  ================================  =====  ==========
Symbol buffers and twiddle table  fakeram_256x128, 16.72 x 84 um    4      5,617.9
Transform banks                   fakeram7_256x34, 8.93 x 42 um     4      1,500.2
Tone table                        fakeram7_64x256, 33.25 x 46.8 um  1      1,556.1
Macros                                                              9      8,674.3
Standard cells (plan)                                                      8,500
================================  ================================  =====  ==========

With the planned cell area the core is (8,500 + 8,674) / 0.53 = 32,400 um2,
that is 165.7 x 195.5 um. The outline is frozen at RTL freeze by setting
``frozen_core`` to the core's width and height, after which the netlist no
longer moves it. Width and height are rounded to the site (0.054 um) and to
2.16 um.

Macros
------

All SRAM pins lie on M4 along the west edge of the LEF view, so a macro in R0
faces west and one in MY faces east. No other orientation is used. Each pin
face looks into a channel of at least 10 um, and the tone table's into one of
20 um. Macro corners are snapped to the site in x and to 2.16 um in y, which
keeps the pins on M4 tracks and the macros on the manufacturing grid. A halo
of 2 um is kept free of rows around each macro.

The macros are placed in columns from the west edge of the core:

=============  ==================  ===========  ======================================
Macro          Instance            Orientation  Position
=============  ==================  ===========  ======================================
SB0            u_symbol_buffer_0   MY           12 um in from the west, flush north
SB1            u_symbol_buffer_1   MY           12 um in from the west, flush south
SB2            u_symbol_buffer_2   R0           27 um east of SB0 and SB1, flush south
Banks 0 and 2  u_bank_0, u_bank_2  MY           14 um east of SB2
Banks 1 and 3  u_bank_1, u_bank_3  R0           14 um east of banks 0 and 2
Twiddle table  u_twiddle_table     R0           flush east, centred on the spine line
Tone table     u_tone_table        R0           flush north and east
=============  ==================  ===========  ======================================

The spine line lies halfway between the south edge of the core and the tone
table. The bank pairs stand 20 um apart around it, which leaves the butterfly
row between them.

The channels and what is placed in them:

=========================  ============  ========================================
Channel                    Width (um)    Logic
=========================  ============  ========================================
West strip                 12            stream port registers and skid buffers
Between SB0/SB1 and SB2    27            ingest, drain, buffer switch
Between SB2 and the banks  14            peak pass and scaler
Between the bank pairs     14            bank-to-lane permutation
Between banks and twiddle  30.7 at plan  twiddle multipliers and butterfly
West of the tone table     20 or more    gradient unit, tone table read registers
=========================  ============  ========================================

The sequencer and the registers fill the band between the bank pairs and the
north edge, below their pins. The column widths add up to 118.3 um, so the
multiplier channel takes what the outline leaves. ``flow/floorplan.tcl`` stops if a pin channel falls under
its width. A gap of more than both halos and less than 10 um between macros,
or between a macro and the core edge, gets a soft placement blockage, because
such a channel fills with cells that its wires then cannot leave.

Pins
----

The pin order is ``flow/pin_order.txt``, which ``scripts/make_pin_order.py``
generates from the port table of the interface document. You regenerate it
when a port changes, and commit both. Each line gives the edge, the layer and
the port bit, in order along the edge.

=====  ========  =====  ==========================================================
Edge   Layers    Pins   Order
=====  ========  =====  ==========================================================
West   M4, M6    262    north to south: s_axis_tvalid, tready, tlast, tdata[0]
                        to tdata[127], then the same for m_axis
North  M5, M7    128    west to east: AXI4-Lite write channels, core_rst_n,
                        core_clk, cfg_clk, cfg_rst_n, read channels, irq,
                        scan_en, then scan_in[i] beside scan_out[i]
=====  ========  =====  ==========================================================

Layers alternate from pin to pin, so pins on one layer stand two pitches
apart. The west pins spread evenly over the edge, 3 um clear of the corners,
which puts the input stream in the north half and the output stream in the
south half. At the planned outline their pitch is 0.73 um. The north pins
spread between SB0 and the tone table, 2 um clear of both, at about 0.79 um.
Stream wires cross the SB0 and SB1 column on M6, the horizontal layer above
the SRAMs' blockage of M1 to M4.

Power grid
----------

``flow/power.tcl`` builds one grid for VDD and VSS. The supply pins are the M9
straps.

=====  ============  ==========  =========  =====================================
Layer  Direction     Width (um)  Pitch      Use
=====  ============  ==========  =========  =====================================
M1     horizontal    0.018       row        rails
M2     horizontal    0.018       row        rails
M5     vertical      0.12        5.4        straps, also over the SRAMs
M6     horizontal    0.288       5.4        straps
M7     vertical      0.544       21.6       straps under the mesh
M8     horizontal    1.6         21.6       mesh
M9     vertical      1.6         21.6       mesh and supply pins
=====  ============  ==========  =========  =====================================

The M5 straps cross every SRAM and land on its M4 supply stripes through a
macro grid with a 2 um halo. The vias from M6 to M7 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the default via
arrays there break the cut spacing rules of the PDK. No signal is routed on
M8 or M9. Signals use M2 to M7 and clock nets M5 to M7, while M1 carries only
cell pins and rails. The static IR-drop
limit is the specification's 3 % for each rail. It is measured at sign-off
and has not been measured on this grid yet.

Taps
----

Taps and end caps are ``TAPCELL_ASAP7_75t_L``. Each row gets a tap every
50 um, staggered against its neighbours, and a cap at each end, so no site is
more than 25 um from a tap in its own row. The well-tie rule allows 30 um.
Rows beside macros are cut by the halo, and many pieces are shorter than
14 um (the 12 um west strip among them). The floorplan checks that every row
piece holds a tap and stops otherwise.

Scan
----

The scan chains follow the interface document's Scan section: eight chains,
chains 0 to 6 on ``core_clk`` and chain 7 on ``cfg_clk``.

#. After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQNx1, x2
   and x3 by SDFHx1, x2 and x3 and ties SE to ``scan_en``. SDFH has the same
   QN = !D in function, so the netlist keeps its logic and polarity.
#. After the first global placement, ``flow/scan_stitch.tcl`` traces each
   flip-flop's clock pin back through buffers and clock gates to its port.
   It cuts each clock's flip-flops into equal vertical stripes, west to east,
   and threads each stripe down its west half and up its east half, so that a
   chain starts and ends near its pins on the north edge.
#. The constant driver of each ``scan_out`` bit is removed, and the last
   flip-flop of the chain drives the port's buffer. The ``scan_in`` ports,
   which had no loads when the other ports were buffered, get their buffers
   now.
#. After the clock tree, ``flow/scan_reorder.tcl`` traces each chain from its
   ``scan_in`` and stitches it again a clock leaf at a time, keeping its first
   and last flip-flop. Neighbours then share a leaf buffer, so most shift
   paths see little skew and need no hold buffer.

Chains on one clock differ in length by one flip-flop at most. The cfg_clk
chain holds only the register side and is much shorter. Each SDFH shifts
QN = !SI, so a chain of N flip-flops inverts its data N times. The chain list,
with lengths and the order from ``scan_in`` to ``scan_out``, is written by
the stitch to ``build/cfr/reports/scan_chains_stitched.txt`` and by the
reorder, in leaf order, to ``build/cfr/reports/scan_chains.txt``. The two
names keep a rerun of global placement that leaves its checkpoint as it was
from overwriting the leaf-order list.

Placement
---------

Every port gets a buffer before global placement, because sign-off wants
one between each port and its logic, so placed timing sees the final port
paths. Global placement is timing-driven at a target density of 0.62, with ideal
clocks and the functional constraints, ``scan_en`` left free so that shift
paths are timed too. The placement stage then repairs slew, capacitance and
fanout (which also gives ``scan_en`` its buffer tree), legalizes, and repairs
setup at the SS corner in LVT. Paths that still fail are moved to SLVT cell by
cell, which keeps SLVT to the paths that need it. The stage stops if SLVT
exceeds 35 % of the cells. Timing after placement includes the scan
flip-flops, the clock gates, the 5 % derates (10 % on the SRAMs) and the clock
uncertainty. Any figure on a path into or out of an SRAM rests on its typical
view only and is an estimate.

The stage writes ``5_place.odb``, ``5_place.def`` and ``5_place.v`` (without
taps, for equivalence), and the reports below into ``build/cfr/reports/``.

=========================  ===================================================
Report                     Content
=========================  ===================================================
place.txt                  WNS and TNS at SS before and after repair, worst
                           hold slack at FF, cells, utilization, SLVT share,
                           global-route overflow
place_setup.txt            worst setup paths at SS
place_histogram.txt        setup slack histogram
place_congestion.rpt       gcells over capacity in a trial global route
place.png                  layout picture
scan_chains_stitched.txt   chains in shift order, as stitched
floorplan.json             areas, core, die, utilization, pin channels
=========================  ===================================================

The picture is drawn by ``flow/picture.tcl`` in openroad from the DEF.

Checks
------

``scripts/check_floorplan.py`` holds the placed design and the settings to
this floorplan. It reads the DEF, the floorplan report and the chain list, and
reports each check by name:

================  ==========================================================
Check             Condition
================  ==========================================================
outline           rectangle, aspect 1.0 to 1.4, starting utilization 53 %
utilization       cells, taps and macros at most 70 % of the core
macros            each role found once, R0 or MY as planned, fixed, inside
                  the core, no overlap, pin channels as above
keep-outs         no cell inside a halo, a soft blockage in every narrow
                  channel
pins              every port on its edge and layer, in the committed order,
                  streams in their halves
scan chains       7 chains on core_clk and 1 on cfg_clk, balanced, every
                  scan flip-flop in one chain, clocks traced in the DEF, each
                  SI driven by the flip-flop before it, each chain ending on
                  its scan_out
routing layers    signals up to M7, nothing but VDD and VSS on M8 and M9
================  ==========================================================

Run it after ``make place`` with ``python3 scripts/check_floorplan.py``. The
test ``tests/test_check_floorplan.py`` builds a small layout, checks that it
passes, and breaks it one fault at a time.

Clock tree and routing
----------------------

You run the stages after placement through the Makefile as well.
``make cts``, ``make groute``, ``make route``, ``make eco`` and
``make finish`` write ``6_cts.odb`` to ``9_final.odb``, and ``make gds`` and
``make views`` write the hand-off files from the final layout. Each stage stops without its
checkpoint when one of its checks fails.

**Clock tree.** ``flow/cts.tcl`` takes the nine SRAM clock pins off
``core_clk`` and builds both trees from LVT buffers
(BUFx4 to BUFx12f, a BUFx12f at the root), with clusters of at most 24 sinks
within 30 um and a slew aim of 60 ps. Every level but the nets at the
registers gets the builder's non-default rule of double spacing, and the
trunks are routed on M5 to M7. Left on the tree, the SRAMs would get a
macro tree of their own, clocked about 50 ps after the far registers. Each
SRAM is driven instead by a BUFx12f of its own, first fed from the net that
feeds the nearest ungated leaf buffer. The SRAM views ask for 50 ps of hold
on every input, while the SRAMs' inputs and outputs have hundreds of ps of
setup to spare. The stage therefore moves each SRAM's buffer up the tree a
level at a time, beside the nearest load of the tapped net, and keeps the
level that gives the most hold at the SRAM's inputs, up to 16 ps over the
margin, as long as their setup stays above 100 ps. The SRAMs then see their
clock about 90 ps before the registers at SS.

The cfg_clk tree has a fortieth of the sinks of core_clk and comes out about
100 ps earlier, while the registers that exchange data between the clocks
must see them within 30 ps of each other. The stage adds BUFx4 delay
buffers behind the cfg_clk port one at a time while the gap at SS shrinks,
and sizes the last one so that the larger of the gaps at SS and FF is
smallest. The constraints are then read again with the tree marked as
built, so that the port budgets count from a reference pin at the mean
arrival, the scan chains are put in leaf order, and the stage repairs setup
at SS and hold at both corners with a margin of 8 ps. Hold repair may use
the kit's hold-buffer cells (HB1xp67 to HB4xp67) here, which the flow bars
everywhere else. Every input path needs about 15 ps of delay for hold,
because the port budgets' minimum of 0 counts from the early arrival at the
reference register, and one such cell gives it.

**Global route.** Signals use M2 to M7. The router keeps 15 % of M2 to M5
and 10 % of M6 and M7 for detailed routing, because the straps already take
much of M6 and M7, and the edges east of the symbol buffer column overflowed
with more held back. After a repair of slew and setup on the routes, what
moved is routed again. Hold is not repaired here, because global-route
estimates read hold about 10 ps worse than the extracted layout. The stage stops if the usage of any gcell edge
in ``groute_congestion.rpt`` exceeds its capacity, or if setup misses by more
than 5 ps. The report lists edges that are just full as well, and these do
not stop it.

**Detailed route.** Decaps and fillers fill every gap in the rows before
routing, so that the router sees the decaps' M1 and keeps clear of it. The
taps stay where the floorplan put them. The stage stops on any violation
that the router leaves.

**ECO.** ``flow/eco.tcl`` extracts the routed layout and times setup at SS
and hold at FF, with ``scan_en`` free and in each mode. Where anything
fails, it repairs with sizing before buffering and LVT before SLVT, pads
only the failing hold endpoints up to the 8 ps margin, and routes again
only the nets that changed, with the clock wires held. It then extracts and
times again, and stops on any routing violation or failing path. On a
layout with nothing to fix it writes ``8_eco.odb`` as a copy of the routed
one. ``reports/eco.txt`` lists every change with the endpoint that asked
for it.

**Final checks.** ``flow/finish.tcl`` checks the placement, that no row has
an empty site, the routing rules afresh, the antenna rules and that no
signal wire lies on M8 or M9. The technology LEF of ASAP7 has no antenna
rules, so that check finds nothing by construction. The stage writes
``9_final.odb``, ``9_final.def``, the netlist ``9_final.v`` (with the scan
chains, without taps and fill) and the extracted ``9_final.spef``, and times
the design on it.

**GDS.** ``flow/gds.py`` reads the DEF in KLayout with the platform's layer
map and the LEF files by their full paths, and merges the platform's cell
GDS, the SRAM-threshold library included. The cells stay instances. The
platform has no layout of the SRAMs, so their cells are empty and sign-off
takes them as black boxes by their LEF pins. The script stops if any other
master has no layout, or if the top holds another number of cells than the
DEF.

**Views.** ``flow/views.tcl`` writes ``cfr_ss.lib`` and ``cfr_ff.lib`` in a
session of its own for each corner, because with both corners loaded the
fast view takes the slow clock-to-output. It reads the constraints without
their ``set_driving_cell`` lines, since the timing model would count the
outside driver into every arc, and the extracted parasitics. The SS session
also writes the abstract ``cfr.lef``, which obstructs M1 to M8 over the
whole die and leaves M9 to the supply pins. ``flow/handoff_sdc.tcl`` writes
stand-alone constraints for each mode and corner, with every port budget
resolved to a number from the final layout.

The limits that these stages are held to:

==============================  =============================================
Item                            Limit
==============================  =============================================
Port registers                  within 5 % of the period or 30 ps of their
                                clock's mean arrival, whichever is larger, at
                                every corner (44.4 ps on core_clk)
Exchange registers              within 30 ps of each other, both clocks
                                together
Clock-pin slew                  60 ps at typical
Hold margin in repair           8 ps, at the tree and in the ECO
Global route                    no gcell edge over capacity
Detailed route                  no violation
==============================  =============================================

The stages write these reports into ``build/cfr/reports/``:

=========================  ===================================================
Report                     Content
=========================  ===================================================
cts.txt                    latency, skew and port registers' offset of each
                           clock at SS and FF, exchange registers, clock-pin
                           slew, timing before and after repair
cts_skew.txt, _latency     the timer's clock skew and latency reports
cts_hold_classes.txt       endpoints under the hold margin by class, with the
                           hold buffers behind each class
groute.txt                 timing before and after repair, overflow
groute_hold_classes.txt    endpoints under the hold margin on global routes
groute_congestion.rpt      gcell edges that are full or over capacity, if any
route_drc.rpt              violations that the router left
eco.txt                    timing before and after the ECO, every change
final.txt                  timing on extracted wires, violations, fill
final_setup.txt, _hold     worst paths at SS and FF
route.png                  layout picture
=========================  ===================================================

The 1.25 GHz grade
------------------

The grade (Release 1.2: the 1.25 GHz grade) keeps this floorplan: the same
outline, pins, macro places, channels and taps. Its first placement at
800 ps showed no SRAM path and no macro channel that limits the clock, so
no macro moved. These settings of ``grade/settings.tcl`` differ:

========================  ===================  ===================
Setting                   1.0 and 1.1          Grade
========================  ===================  ===================
M5 strap pitch            5.4 um               2.7 um
M7 and M8 strap pitch     21.6 um              10.8 um
Port buffers              placed with logic    beside their pins
Hold floor of the ECO     0 ps                 5 ps
========================  ===================  ===================

With 1.0's grid the grade's own static drop was 1.71%, above the 1.07% that
a chip grid built for 1.1 leaves it at the grade's power bound. With its own
grid it is 0.60% on each rail, so the grade meets the 1.07% and a chip that
keeps 1.1's grid stays within the 3%. The M9 stripes, which are the supply
pins, are the same as 1.1's.

Spare cells
-----------

The spare-cell part of release 1.6 is the low-power 1.25 GHz grade laid out
again with a field of spare cells, so that a later function change can be
made in the metal and via layers alone. The floorplan is 1.4's, and the field
is inserted by ``flow/spare_field.tcl`` from the part's settings
(``spares/settings.tcl``). Released parts do not read it.

Each group holds 13 cells of the LVT library:

===========  =====  ==================================================
Cell         Count  Use in a change
===========  =====  ==================================================
SDFHx1       1      a new register bit, D tied low and SE on
                    ``scan_en``, already in a scan chain
INVx2        2      polarity, a small repeater
BUFx2        1      a repeater or a delay
NAND2xp5     2      any function, with the inverters
NOR2xp33     2      any function, with the inverters
AOI22xp5     1      a two-input select or a gated term
OAI22xp5     1      the same, inverted
XOR2xp5      1      a compare or a parity bit
AO22x1       1      a non-inverting select with drive
TIELOx1      1      the group's own tie net
===========  =====  ==================================================

Every logic input and the flip-flop's D sit on the group's tie net, and every
logic output is left open, so a change lifts an input off the tie net and
connects an output, in M2 and above. The 12 gates switch nothing. The cells
add up to 4.70 um of row, 1.27 um2, and the placer puts them in a block of
about 1.35 x 1.35 um.

A group's reach is the distance from a cell's centre to the nearest edge of
a group's block. On a 20 um grid the farthest point of a square lies
10 um from each of its corners in x and y, so it is
sqrt(2) x (10 - 0.675) = 13.2 um from the nearest block, inside the 14 um
that the field must hold. The grid is centred on the core, which gives
8 columns and 10 rows of points. A point that falls on an SRAM or its halo
moves to the nearest open edge, if that is within half a pitch, and 3 um
further out where that edge holds the SRAM's pins, so that the group keeps
out of the band where the pin wires fan out. A point with no placed cell
within 14 um is left out, because a flip-flop there would hang far from every
leaf of the clock tree. Two points in the empty south corners, east of SB1
and below the twiddle table, are left out on the part.

Strips and channels narrower than the pitch, between facing macros (halos
included) or between a macro and the core edge, get a line of groups along
their centre, at most 20 um apart and half a spacing in from the ends. The
grid's points inside a strip are dropped for it. The part has 13 such strips:

==============================================  ==========  ======
Strip or channel                                Width (um)  Groups
==============================================  ==========  ======
West of SB0 and of SB1 (stream port registers)  10.0        10
Between SB0 and SB1                             13.5        2
Between SB2 and banks 0 and 2                   10.0        4
Between banks 0 and 1, and between 2 and 3      10.0        6
Between the bank pairs (butterfly row)          14.5        2
South of banks 2 and 3                          15.3        2
Between banks 1 and 3 and the twiddle table     18.6        4
==============================================  ==========  ======

After the grid and the strips, the script samples the placed cells of the
first global placement, a sample for each um square that holds any, and adds
a group at the farthest sample while any lies more than 13 um from a group.
That adds 5 groups on the part, at macro corners where the moved points
leave a gap.

Each group's flip-flop takes the clock that most functional registers within
14 um of its point have, and core_clk on a tie or with none. The cfg_clk
registers sit among the sequencer's and the registers' core_clk ones, so
every one of the 80 grid, strip and fill groups gets core_clk (the most
cfg_clk registers in reach are 71 against 231). A new register bit needs a
flip-flop of its own clock, so a register cluster stands at the median place
of the cfg_clk registers, (130.2, 127.6) um: group c0 with 16 cfg_clk
flip-flops and group c1 with 16 core_clk flip-flops, each with one set of the
12 gates and two tie cells (one for the gates, one for the 16 D inputs).
That is enough for one new 16-bit setting and its capture on core_clk.

======================  ======  =========  =============
Item                    Groups  Cells      Flip-flops
======================  ======  =========  =============
Grid                    45      585        45
Strips                  30      390        30
Fill                    5       65         5
Register cluster        2       58         32
Field                   82      1,098      112
======================  ======  =========  =============

The field takes 115.0 um2, 1.4 % of the part's cell area. The count is the
provision for metal-only changes and not a size target. A change the size of
1.1's step scale (487 cells, with 32 new flip-flops in one place and a read
path through the register block) needs more cells in one place than the
field holds there, so it still needs a new layout.

The script runs in the global placement stage, after the first placement
and the register copies and before the scan stitch. Each group's cells go,
widest first, to the free sites nearest its point, where taps, end caps,
blockages and earlier groups count as taken, and are then fixed. The other
cells are legalized around them later. The gates and tie cells and the tie
nets are dont_touch. The flip-flops are not, so that the tree builder can
balance them with every other sink. Their clock pins join the clock's port
net ahead of any clock gate, and each takes the SE net of the nearest
functional flip-flop, since global placement has buffered ``scan_en`` by
then. The stitch then puts them into the chains of their clock like any
other flip-flop, and the reorder after the tree keeps them there. A spare
flip-flop's QN drives only the next SI, so in functional mode, with
``scan_en`` low, nothing sees it.

The script writes ``reports/spare_cells.txt`` with a line for each group
(kind, point, clock, and the core_clk and cfg_clk registers within reach)
and each cell (master, group, role, place, orientation, clock). The spare
check (``make spare-check``, ``scripts/check_spares.py layout``) holds the
final layout to that record. It checks the group count and each group's mix,
the largest distance from any placed cell to a group (14 um at most), the
cluster (within one 20 x 20 um box, a cfg_clk register within 14 um), every
logic input on its group's tie net and every output open, each flip-flop's
D, SE, clock (the planned one, through no clock gate) and chain, and every
spare cell at its recorded place and orientation. ``make equiv`` adds
``scripts/check_spares.py unobservable``, which matches every register of
the netlist to the synthesized one and follows each spare flip-flop's QN to
scan inputs and ``scan_out`` alone.

The first metal-only change, the STOPPED event of release 1.7, took 23
spares: five flip-flops and 12 gates of the register cluster, and six
gates of groups g055, g062 and g080 nearby (``doc/stop_event_eco.rst``).
Its record, ``reports/eco_spares.txt``, lists each used spare with its
nets, and the spare check with ``--eco-record`` holds the used spares to it
and every other spare to the 1.6 rules.

The packed part (release 1.8)
-----------------------------

The packed part is the STOPPED-event part of release 1.7 with its tone and
twiddle tables in smaller memories (the specification's Memories section),
laid out in an outline of its own. The west half keeps the macro places of
1.7. The two twiddle macros are stacked on the east edge and face the
multiplier channel, and the two register files of the tone table are
stacked in the north-east corner and face the gradient unit. The part's
settings are in ``packed/settings.tcl``, and the floorplan reads its macro
places from ``packed/macro_plan.tcl`` in place of 1.0's. Every figure in
this section comes from the part's first placement, build pk-1, unless it
is given as 1.6's or 1.7's.

=================  =================================  =====  ==========
Item               Master                             Count  Area (um2)
=================  =================================  =====  ==========
Symbol buffers     fakeram_256x128, 16.72 x 84 um     3      4,213.4
Transform banks    fakeram7_256x34, 8.93 x 42 um      4      1,500.2
Twiddle table 0    fakeram_256x64, 16.72 x 42 um      1      702.2
Twiddle table 1    fakeram7_256x32, 8.36 x 42 um      1      351.1
Tone table 0, 1    fakeregfile_64x64, 8.36 x 28 um    2      468.2
Macros                                                11     7,235.2
=================  =================================  =====  ==========

The macros take 7,235.2 um2 against 8,674.3 um2 in releases 1.0 to 1.7. The
tone table falls from 1,556.1 to 468.2 um2 and the twiddle table from
1,404.5 to 1,053.4 um2.

Outline
~~~~~~~

Until the part's RTL freeze the floorplan sized the core from the
synthesized cell area and the macro area at 53 %, as 1.0 did, and the core
that pk-1 derived is now frozen (``frozen_core`` in ``packed/settings.tcl``).
In pk-1 it printed::

    floorplan: 51145 cells, 7176.0 um2 of cells, 7235.2 um2 of macros
    floorplan: core 153.414 x 177.120 um, die 157.734 x 181.440 um, aspect 1.155, utilization 53.0 %

The core area is (7,176.0 + 7,235.2) / 0.53 = 27,191 um2. Its height is set
by the column of SB0 and SB1, which needs 2 x 84 um and four halos of 2 um,
176 um, and that rounds up to 652 rows of 0.27 um, 176.04 um. The next step
of the 2.16 um row and track grid is 82 x 2.16 = 177.12 um. The part's
aspect of 1.155 is chosen to land on that step. The floorplan takes the
width from the area and the aspect, sqrt(27,191 / 1.155) = 153.43 um,
rounded to the 0.054 um site, which gives 153.414 um (2,841 sites), and the
height from the width, 153.414 x 1.155 = 177.19 um, rounded to the grid,
which gives 177.12 um. The width rounds down, so the core starts at
53.04 %. A margin of 2.16 um on every side gives the die.

=====  ======================  =======================  ==================
Item   Lower-left corner (um)  Upper-right corner (um)  Size (um)
=====  ======================  =======================  ==================
Core   (2.16, 2.16)            (155.574, 179.28)        153.414 x 177.12
Die    (0, 0)                  (157.734, 181.44)        157.734 x 181.44
=====  ======================  =======================  ==================

The die takes 28,619.3 um2, under the 28,800 um2 of the part's limits, and
is 181.44 um high, above the 180.4 um that SB0 and SB1 need. The core's
aspect of 1.155 lies within 1.0 to 1.4. The placed DEF of pk-1 confirms the
margins. Its DIEAREA is (0 0) (157734 181440), and its rows span x 2.160 to
155.574 um and y 2.160 to 179.280 um, which leaves 2.160 um on each side.
``scripts/channel_area.py`` prints the core, die and margins that it reads
from any DEF.

Macros
~~~~~~

The floorplan log of pk-1 gives these places (lower-left corners) and the
free channel in front of each pin face:

================  ===================  ===========  ==================  ================
Macro             Master               Orientation  Corner (um)         Pin channel (um)
================  ===================  ===========  ==================  ================
symbol_buffer_0   fakeram_256x128      MY           14.148, 95.040      57.69
symbol_buffer_1   fakeram_256x128      MY           14.148, 2.160       26.97
symbol_buffer_2   fakeram_256x128      R0           57.834, 2.160       26.97
bank_0            fakeram7_256x34      MY           88.560, 69.120      14.02
bank_1            fakeram7_256x34      R0           111.510, 69.120     14.02
bank_2            fakeram7_256x34      MY           88.560, 8.640       14.02
bank_3            fakeram7_256x34      R0           111.510, 8.640      14.02
twiddle_table_0   fakeram_256x64       R0           138.834, 62.640     18.39
twiddle_table_1   fakeram7_256x32      R0           147.204, 15.120     26.76
tone_table_0      fakeregfile_64x64    R0           147.204, 151.200    116.34
tone_table_1      fakeregfile_64x64    R0           147.204, 118.800    116.34
================  ===================  ===========  ==================  ================

The columns keep the widths of 1.0 (west strip 12 um, buffer channel 27 um,
peak and permutation channels 14 um, butterfly row 20 um planned and
18.48 um after snapping). The register files face the whole band north of
the banks, up to SB0. The spine line lies halfway between the south edge of
the core and the lower register file, at 60.72 um against 71.28 um in 1.7,
so the bank pairs stand 10.8 um lower than in 1.7 and SB0 8.64 um lower.

Five gaps are wider than both halos and narrower than 10 um, so each gets a
soft placement blockage:

=============================  ========================================
Gap                            Blockage (um)
=============================  ========================================
Between SB0 and SB1            (14.15, 86.16) to (30.87, 95.04)
Below bank 2                   (88.56, 2.16) to (97.49, 8.64)
Below bank 3                   (111.51, 2.16) to (120.44, 8.64)
Between the twiddle macros     (147.20, 57.12) to (155.55, 62.64)
Between the register files     (147.20, 146.80) to (155.56, 151.20)
=============================  ========================================

Channels
~~~~~~~~

``scripts/channel_area.py`` divides the core of a DEF into twelve channels
made of rectangles between the macro boxes. The script lists them in its
output. It reports the area of each channel, its free rows (rows less
macros, taps and placement blockages), the area of the standard cells whose
centre lies in it, split by unit, and the density, which is cell area over
free rows. The unit is the first level of the instance name. Clock buffers,
hold buffers, repair cells (including the ``remap`` cells that placement
repair makes), port buffers and spare cells count as classes of their own,
and taps and fill are left out. The 1.7 figures come from the released 1.7
layout, and ``doc/channel_area_1g25_low_power_stop_event.txt`` holds them
with the command that regenerates them in its first line. The pk-1 figures
come from its placed DEF.

The 1.7 figures include the clock tree, the hold buffers and the ECO, and
pk-1's do not. On 1.6's placement, which 1.7 keeps, every channel's density
is within 0.015 of its 1.7 figure, so the two stages compare fairly. The
rows are free rows, and rows and cells are in um2:

=========================  ==========  =======  =======  =======  =======  =======  =======
Channel                    Width (um)  Rows     Cells    Density  Rows     Cells    Density
                                       1.7      1.7      1.7      pk-1     pk-1     pk-1
=========================  ==========  =======  =======  =======  =======  =======  =======
West strip                 12.0        1,834    594      0.32     1,732    586      0.34
Between SB0 and SB1        17.5, 8.9   220      124      0.56     0        1        none
Buffer channel             27.0        4,456    1,974    0.44     4,223    1,867    0.44
Above SB2                  16.7        1,661    805      0.48     1,517    852      0.56
Peak channel               14.0        1,299    728      0.56     1,148    498      0.43
South of banks 2 and 3     17.3, 6.5   502      270      0.54     81       6        0.07
Permutation channel        14.0        819      450      0.55     819      486      0.59
Butterfly row              18.5        495      276      0.56     495      295      0.60
Multiplier channel         22.6, 18.4  2,324    1,242    0.53     2,139    1,178    0.55
East of the twiddle table              524      6        0.01     126      5        0.04
North strip                            2,970    1,638    0.55     3,069    1,608    0.52
North-east                             825      314      0.38     1,723    906      0.53
All                                    17,928   8,420    0.47     17,071   8,287    0.49
=========================  ==========  =======  =======  =======  =======  =======  =======

Where a width has two values, the first is 1.7's and the second the packed
part's. For the gaps between SB0 and SB1 and south of the banks it is their
height. The multiplier channel is 18.39 um wide in front of
``twiddle_table_0`` and 26.76 um in front of ``twiddle_table_1``.

The names of 1.0's channels no longer describe what fills them. In 1.7 the
peak unit takes 1,587 of the 1,974 um2 in the buffer channel, and ingest and
drain take 520 of the 594 um2 in the west strip. The transform takes 589 of
the 728 um2 in the peak channel and 984 of the 1,242 um2 in the multiplier
channel. The gradient unit sits in the north strip above the banks (989 of
1,638 um2), not beside the tone table. The widths are therefore checked
channel by channel, whichever unit fills them.

The kept widths hold the 1.7 cells at about the 1.7 density. The
permutation channel and the butterfly row keep their rows exactly, because
the banks keep their size and spacing. The west strip, the buffer channel
and the peak channel lose 5 to 12 % of their rows with the shorter core. With
the 1.7 cells unchanged they would run at 0.34, 0.47 and 0.63. In pk-1 the
west strip and the buffer channel run at 0.34 and 0.44, the peak channel
empties to 0.43, and the permutation channel and the butterfly row fill to
0.59 and 0.60, about 0.04 above 1.7.

The multiplier channel narrows from 22.6 um to 18.39 um in front of
``twiddle_table_0``. That macro is 42 um high, half the height of 1.7's
table, and below it the channel is 26.76 um wide in front of
``twiddle_table_1`` and the stack gap. The transform's cells in the channel
spread over its whole height, and about two thirds of them stand below
``twiddle_table_0``. The channel ends at the bank top, 10.8 um lower than in
1.7, and loses 185 um2 of free rows. The 1.7 cells would fill it to 0.58.
pk-1 places 1,178 um2 there at 0.55, about 0.02 above 1.7 and below the
placement density, so the narrower face is enough at placement.

Where the 1,556 um2 tone table stood, the north-east now has 1,723 um2 of
free rows against 825 um2 in 1.7, about 900 um2 more. pk-1 puts 526 um2 of
the gradient unit there (96 um2 in 1.7), and the region runs at 0.53 against
0.38. The gradient unit's share of the north strip falls from 989 to
428 um2.

Two areas that held cells in 1.7 are blocked in the packed part. The strip
south of banks 2 and 3 was 17.28 um high and held 270 um2 at 0.54, nearly
all of it transform cells. The bank pairs now stand 6.48 um above the south
edge, because the spine line follows the lower register file down, and the
gaps under banks 2 and 3 are blocked. The gap between SB0 and SB1 was
17.52 um high and held 124 um2 at 0.56. It is now 8.88 um and blocked. The
transform's cells that stood south of the banks and in the peak channel in
1.7 (846 um2) stand mostly north of the banks in pk-1. The north strip
holds 765 um2 of the transform against 298 um2, and the north-east 253 um2
against almost none. In all, the part has 17,071 um2 of free rows against
17,928 um2 and runs at 0.49 against 0.47.

No channel of pk-1 exceeds the placement density of 0.62, but the
butterfly row and the permutation channel come within 0.03 of it and are
the densest in the part. Rows under banks 2 and 3 would need the bank pairs
at least 3.52 um higher (4.32 um on the grid). The trial global route of
pk-1 reports 6 gcells over capacity against 2 in 1.6. All six lie along
the pin face of SB1 (x 30.2 to 34.8 um, y 54 to 80 um), where 1.6's two
were, and none in the bank channels.

A scratch build (pk-3) put the spine line back at 1.7's height, so that the
banks stood where 1.7 has them and the rows south of banks 2 and 3 came
back. Its tree stage stopped on the register skew, 35.0 ps at SS against
the 25 ps bound (17.9 ps in pk-2 with the lower banks), and six SRAM taps
stopped below the shared tree net for its slew. The part keeps the lower
banks (``runs/packed-1.rst``).

Spare field
~~~~~~~~~~~

The field follows the rules of 1.6 with a grid pitch of 18.0 um
(``spare_pitch``) in place of 20 um. A cell in the middle of a grid square
lies 18 / sqrt(2) = 12.73 um from each of the four grid points, under the
14 um reach, where the 20 um pitch gave 14.14 um (row D4 in the design
review's section Release 1.8: the packed part). The strips follow the new
macros and number 15. The register cluster stands at (108.5, 142.6) um,
with 16 cfg_clk and 16 core_clk flip-flops as in 1.6.

===============================  ======  ======
Item                             1.6     pk-1
===============================  ======  ======
Grid pitch (um)                  20.0    18.0
Grid points                      47      48
Points left out                  2       0
Strip groups                     30      33
Fill groups                      5       5
Register cluster groups          2       2
Groups                           82      88
Cells                            1,098   1,176
Flip-flops                       112     118
Area (um2)                       115.0   122.6
Farthest cell from a group (um)  12.8    12.4
===============================  ======  ======

Pins
~~~~

The ports and their order along each edge are those of 1.7, and the placed
DEF of pk-1 lists the same 262 west pins and 128 north pins in the same
order as the 1.7 layout. The pitches change with the outline:

=====  ====  =========  ==========  ============
Edge   Pins  Span (um)  Pitch 1.7   Pitch pk-1
=====  ====  =========  ==========  ============
West   262   171.12     0.689       0.656
North  128   112.34     0.722       0.885
=====  ====  =========  ==========  ============

The west pins spread over the core height less 3 um at each corner, which is
8.64 um shorter than in 1.7. The north pins spread between SB0 and
``tone_table_0``, 2 um clear of both. The register file's face stands
20.68 um further east than the tone table's did, so the span grows from
91.65 um to 112.34 um and the pitch grows, although the edge is 4.21 um
shorter. Pins on one layer stand two pitches apart, 1.31 um on the west edge
and 1.77 um on the north edge.
