packed-1: the packed part of release 1.8
========================================

The packed part was built with ``make packed`` (``VARIANT=1g25_low_power_packed``,
eight threads) from the 1.7 source copy with the part's patches. Four builds
decided something: pk-1 stopped at global route, pk-2 was signed off and is
the release build, and the scratch builds pk-3 and pk-4 tried two changes of
the floorplan and grid and were dropped. pk-2 was built three times from the
committed files, each time to the same final DEF and netlist. Times are in
ps.

Builds
------

=====  ==========  ======  =====  =====  ========  ===  ==========  ======
Build  Stage       WNS     TNS    Hold   Overflow  DRC  Area (um2)  Cells
=====  ==========  ======  =====  =====  ========  ===  ==========  ======
pk-1   global rt.  +22.0   0      -6.1   0         n/a  15,678      55,912
pk-2   sign-off    +29.6   0      +5.1   0         0    15,654      56,047
pk-3   tree        +5.5    0      +8.8   n/a       n/a  n/a         n/a
pk-4   tree        failed  n/a    n/a    n/a       n/a  n/a         n/a
=====  ==========  ======  =====  =====  ========  ===  ==========  ======

Area is cell area plus macro area.

pk-1. Synthesis gave 51,156 cells, 9,299 of them registers. The floorplan
derived a core of 153.414 x 177.12 um at 53.0% from 7,176.0 um2 of cells and
7,235.2 um2 of macros (``doc/floorplan.rst``, section The packed part), and
placement met setup with 6 gcells one track over capacity in the trial
route, all at SB1's pin face. The tree stage hung the 13 SRAM clock pins on
the tree, each behind its own gate and tap buffer, with the register skew at
17.9 ps. Global route then stopped on the clock-path slew limit:

::

    Warning: clkbuf_sram_27024/A slew 80.2 ps over 80 ps
    Warning: clkbuf_sram_37025/A slew 80.3 ps over 80 ps
    Warning: clkbuf_sram_127034/A slew 80.3 ps over 80 ps
    Error: 3 pins of the core_clk tree are over the clock-path slew limit

The hold search had moved six of the thirteen tap buffers up to one tree
net, ``clknet_leaf_0_core_clk``, each while the tree stage's estimate of its
slew stayed under the 75 ps aim, and global route read it at 80.3 ps. The
part's settings now hold a tapped net to 70 ps of estimated slew
(``tap_slew_aim``), 7% under the aim that the routed figure overshot.

pk-2. With the 70 ps aim three taps stop one level lower, the tapped net
reads 73.0 ps at global route, and the build routed with no violation. The
timing stage added 73 cells for hold. The first sign-off passed every check
that it ran, and the second, with the planted faults and ``--record``,
ended "SIGNOFF PASS cfr_1g25_low_power_packed: 30 passed; not applicable:
antenna, rebuilt, levels, record". The project's checks passed but for the
abstract check, which stopped on a pin label:

::

    check_abstract: FAIL cannot run: build/cfr_1g25_low_power_packed/9_final.gds: a label at 363822 GDS units is off the 0.001 um grid

The M9 VSS stripes reach up to the last M8 strap, which ends 0.48 um above
the core (178.16 to 179.76 um against the core's top at 179.28 um), so they
run 177.609 um, an odd length in nm, and the DEF reader labels each pin at
its centre, half a step off the grid. The GDS stream now puts each pin
label on the DEF grid. It moved that one label in the part and none in the
released parts, whose GDS files are byte-identical. The GDS was written
again, and the abstract check passed.

pk-3. A scratch build put the spine line back at 1.7's height, so that the
banks stood where 1.0 to 1.7 have them and the rows south of banks 2 and 3
came back (they are blocked in pk-2, ``doc/floorplan.rst``). Its tree stage
stopped: "core_clk register skew 35.0 ps at ss, over the limit of 25.0 ps",
with setup at +5.5 after repair. The part keeps the lower banks.

pk-4. A scratch build moved the M8 straps down by 0.5 um, so that the last
one ends inside the core and no label falls off the grid. The small change
to the grid gave another placement, and the tree stage stopped again on the
skew, 35.6 ps at SS. A probe of that tree found 1,830 registers 25 to 30 ps
later than the rest, all under ``clknet_2_0_0_core_clk``, which a BUFx4
drives and where the hold search had put four SRAM tap buffers. The search
bounds the slew of a tapped net but not the delay that its taps add to the
registers below it. Two scratch trees that kept each tapped net's loads
within 3 ps and 6 ps of the tree's own arrival met the bound (22.7 and
24.6 ps) but left the SRAM taps low, with input hold at up to -50 ps before
repair, which would put hold buffers at the SRAM inputs. Neither was kept,
the straps stay at 1.6's offset, and the GDS stream mends the label
instead.

What pk-3 and pk-4 show is that the tree stage's skew depends on where the
hold search's taps land, and pk-2's 17.9 ps is one outcome among those.
The release build repeats exactly at eight threads, so the release run
rebuilds pk-2, but a change that moves placement may need the tap search to
bound the delay that it adds.

Figures against 1.7
-------------------

The 1.7 figures are those of its release build se-1, whose layout is 1.6's
with 23 spares connected. Slacks, power and drop are the sign-off's,
skew and slew the project's clock report on the final layout.

====================================  ==================  ===================
Figure                                1.7                 pk-2
====================================  ==================  ===================
Macros, macro area (um2)              9, 8,674.3          11, 7,235.2
Die, core area (um2)                  30,782.7, 29,280.6  28,619.3, 27,172.7
Die (um)                              161.946 x 190.08    157.734 x 181.44
Starting utilization                  54.0%               53.0%
Final utilization                     58.9%               58.2%
Cells, cell area (um2)                55,823, 8,419.8     56,047, 8,418.7
Wire length (um)                      340,612             349,326
Setup at SS, both modes               +25.1               +29.6
Hold at FF, both modes                +7.1                +5.1
Shift setup at SS (ns)                +3.75               +3.73
Register skew, tree stage at SS       23.8                17.9
Register skew at SS, FF               17.7, 16.4          16.6, 12.1
Clock-tree slew at SS, FF (limit 80)  49.6, 41.2          64.6, 51.9
Power at the workload (mW, max 59.0)  56.24               57.88
of it fixed macro power               26.71               26.71
of it on the SRAM clock pins          11.76               13.04
of it on other SRAM pins              0.29                0.26
of it in the clock network            3.71                3.80
of it in registers and logic          12.54               12.57
Leakage                               1.23                1.49
Static drop (limit 1.07%)             0.53%               0.64%
Spare groups, cells, flip-flops       82, 1,098, 112      88, 1,176, 118
Spare reach (limit 14 um)             13.19 um            12.23 um
Chains, core_clk and cfg_clk          7 x 1,308, 266      1,309 to 1,310, 268
Hold cells at SRAM inputs             0 at each of 9      0 at each of 13
Global-route overflow                 0                   0
====================================  ==================  ===================

The power rose by 1.64 mW against the plan's estimate of about 1.5 mW. Of
it, 1.28 mW is on the SRAM clock pins: the 256x32's pin costs 1.09 mW on the
twiddle table's 52,480 enabled cycles, and the register files' four pins,
each on its own enables (4,864 reads and 4,672 writes a file), cost 0.40 mW
in place of the tone table's 0.20 mW. Leakage rose by 0.26 mW with the two
extra macros. The clock network rose by 0.09 mW for the four more gates and
taps.

Each of the 13 gated clock pins sees an edge only in its enabled cycles
(``make sram-gating``):

::

    u_tone_table.u_macro_0.rclk      ren_in       4864      4864        -0
    u_tone_table.u_macro_0.wclk      wen_in       4672      4672        +0
    u_twiddle_table.u_macro_0.clk    ce_in       52480     52480        +0
    u_twiddle_table.u_macro_1.clk    ce_in       52480     52480        +0
    check_sram_gating: PASS, each of the 13 gated clock pins sees an edge in its enabled cycles alone

The SRAMs' clock arrivals at SS run from 108.9 ps (the 256x64 twiddle
macro) to 236.9 ps (a register file's read clock), and no SRAM input
carries a hold cell. The row density by channel is in the floorplan
document. The densest channels are the butterfly row (0.60) and the
permutation channel (0.59), against 0.56 and 0.55 in 1.7.

Congestion at the pin faces
---------------------------

``make congestion`` reads the global route of pk-2 (and of 1.6, whose layout
1.7 keeps) and gives, for the 10 um band in front of each macro's pin face,
the mean use of the tracks that blocks, straps and the router's reserve leave
free, and the gcell edges that are full (1.00 means every free track of an
edge is used). Both parts route with no edge over capacity:

=========================  ============  ============  ==========  ==========
Band                       Mean, 1.7     Mean, pk-2    Full, 1.7   Full, pk-2
=========================  ============  ============  ==========  ==========
SB0 east face              0.19          0.21          11          23
SB1 east face              0.32          0.33          285         358
SB2 west face              0.16          0.20          13          26
Bank 0 east face           0.27          0.31          6           4
Bank 1 west face           0.23          0.29          6           4
Bank 2 east face           0.27          0.26          5           29
Bank 3 west face           0.24          0.24          4           27
Twiddle table west face    0.22          0.25, 0.09    3           6, 1
Tone table west face       0.22          0.12, 0.21    10          3, 7
Core outside the macros    0.18          0.19          615         632
=========================  ============  ============  ==========  ==========

Where pk-2 has two macros for a table, both bands are given. SB1's east face
is the busiest band in both parts, on the vertical layers, and holds the
router's tightest area. In 1.7 the router widened 37 M4 edges in front of
the tone table's one face to fit its wires, which the two register files no
longer need. Banks 2 and 3 stand closer to the south edge in pk-2, and their
bands have more full edges, though their means are unchanged. The M4 figure
at the pin faces reads a few hundredths low, because the macro pins count as
blocked in the route with no nets.

Checks
------

On pk-2 the project's checks passed: equivalence, Vt mix (0% SLVT), fanout
(worst register 32), the clock report in both modes at SS and FF, scan
shift through all eight chains, reset from X on the synthesized and the
final netlist, the abstract (pin order byte-identical to 1.7's), the
hand-off constraints, the timing models within 2 ps of the flat layout,
the SRAM gating check over 13 pins and the spare check ("reach: PASS
largest distance 12.23 um, limit 14 um"). The four-state run of every bench
run passed and names both new tables. The transform testbench on the part's
copy (``RTL_DIR=build/cfr_1g25_low_power_packed/src/rtl
scripts/run_transform_tb.sh``), which holds the butterfly latency at 11
cycles, ended "BENCH PASS".

Not run on the part: a second placement seed, and the tree stage with a
bound on the delay that SRAM taps add, beyond the two scratch trees above.
