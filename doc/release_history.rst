Release history
===============

The CFR engine is a flat ASAP7 hard macro, top module ``cfr``. Release 1.0
closed it at 1.125 GHz with nine SRAMs, and the later parts up to 1.7 keep
its footprint: the step-scale ECO of release 1.1, the 1.25 GHz grade of
release 1.2, the low-power part of release 1.3, the low-power 1.25 GHz
grade of release 1.4, the spare-cell part of release 1.6 and the
STOPPED-event part of release 1.7. Releases 1.5 and 1.9 change no part.
The packed part of release 1.8 holds its tables in eleven smaller macros in
an outline of its own. The floorplan pictures are ``doc/layout.png`` (release 1.1),
``doc/layout_1g25.png`` (the grade), ``doc/layout_low_power.png`` (the
low-power part), ``doc/layout_1g25_low_power.png`` (the low-power grade),
``doc/layout_1g25_low_power_spares.png`` (the spare-cell part, with its
spare groups marked) and ``doc/layout_1g25_low_power_stop_event.png`` (the
STOPPED-event part, with its used spares marked), and the macros stand in
the same places in all six. ``doc/layout_1g25_low_power_packed.png`` shows
the packed part.

Release 1.9
-----------

Release 1.9 is test work on the released parts, and no part's RTL,
constraints, layout or hand-off file changes. The testbench was locked up
to 1.8 and now changes with the project, against the locked limits.

The specification now gives the outcome of both resets together by their
offset d, the first core edge that samples ``core_rst_n`` low minus the
first core edge at which the cfg side samples ``cfg_rst_n`` low
(specification, Both resets together). The core side keeps no copy of RUN,
so a core reset that ends before the cfg reset has cleared RUN lets the
engine run for a few cycles: for d <= -L-1 a symbol starts in that window
with the settings from before the cfg reset, for d = -L and 1-L two beats
wait in the skid buffer and STOPPED falls and rises again (setting
``EVENTS.STOPPED`` in 1.7 and 1.8), and for d >= 2-L nothing runs. The
interface document's rule for both resets, its note on ``STATUS`` after
both resets and its table-access rows were wrong against the RTL and are
corrected, and the table-access table gains a row for both resets. The
review of the plan is in the design review (section Release 1.9, T1 to T5).

The reset run of every part's testbench sweeps both resets over d at their
minimum lengths and two nested length pairs, in both phases of the cfg
reset, from six start states, with a beat offered from the end of the core
reset, a ``TONE`` read at the end of the cfg reset and a bypass symbol
after, and checks each case against the table. The sweep also meets every
cycle of a ``TONE`` transfer, and ``irq`` is checked at the first cfg edge of
a cfg reset on every part. The four-state reset check on the synthesized
and final netlists checks ``irq`` there too, alone and at 19 offsets. No
case fails on any part. Two planted faults that pass the 1.8 testbench and
fail the new one join the sign-off: ``irq_late_at_cfg_reset`` in 1.0 to 1.6
and ``accept_reset_lost`` in 1.7 and 1.8. The runs are in
``runs/reset-offsets-1.rst``.

The README was cut to the design, one picture, one table, build and
sign-off and a line for each closed and open item. The figures of every
part, the hand-off notes and the open items moved here (sections Figures
of every part, Hand-off files and Open items), and the packed part's
picture was drawn again with each label inside its macro.

The release commit is 2b56c2c. ``runs/release-1.9.rst`` holds its run: from
a clean checkout with an empty build folder on a new machine, ``make
signoff`` rebuilt all eight configurations, every part's hand-off files
equal to its release record, and ended with PASS for seven configurations
and open for 1.3, whose one failure (its arrival window against 1.1) stays
listed in ``signoff/pending``. The release run of the sign-off command
(``--release``) passed on the packed part. The planted faults counted 7, 8,
8, 8, 8, 12, 22 and 22, all caught. CI took 22 min 15 s with its steps one
after another on this machine, so it now runs them in two lanes side by side
(6aafd68) and passed in 10 min 15 s.

Release 1.8
-----------

Release 1.8 recovers area. Every part so far keeps the 1.0 outline of
30,782.7 um2, and a smaller outline of the same netlist would start above
53% utilization, so the area comes from the memories: the tone table stores
118 of its 256 bits per word and the twiddle table 96 of 128. The packed
part has exactly the function of 1.7 (step scale, SRAM clock gates, STOPPED
event and spare field) at the targets of the low-power 1.25 GHz grade, with
the tone table in two 64 x 64 register files and the twiddle table in a
256 x 64 and a 256 x 32 SRAM, each storing only the used fields
(specification, Memories). Each register file is driven as a single-port
memory with its own gate on each clock pin, so the part has 13 gated SRAM
clock pins. Macro area falls from 8,674.3 to 7,235.2 um2, and the outline,
derived again at 53%, is 157.734 x 181.44 um, 28,619.3 um2 (7.0% smaller)
against the limits' 28,800 um2. Releases 1.0 to 1.7 are unchanged, and
``make signoff`` rebuilds each of them to its release digests and then the
packed part.

The RTL is a patch on the 1.7 copy: the tone table's wrapper over the two
register files, a new wrapper for the twiddle table (the symbol buffers'
wrapper stays as in 1.7, which the review asked for), and the new macros in
the design description and the SRAM derate. The locked bench of 1.7
passes on it with the same cycles and figures, and the new macros' bench
models are written from their Liberty and LEF. A planted fault that reads
one used field from the wrong bits fails the bench. The floorplan keeps the
west half and the channel widths of 1.7, stacks the register files in the
north-east and the twiddle macros on the east edge, all facing west, and
lays the spare field on an 18 um grid (``doc/floorplan.rst``, section The
packed part). The project's checks that found the macros by name, by their
``ce_in`` pins or by a count of nine now read the part's macro list from
the layout settings (design review, section Release 1.8, P5). The review
of the withdrawn compact outline and of the packed plan is in the design
review (D1 to D4, P1 to P5).

Against 1.7: setup at SS +29.6 ps (+25.1), hold at FF +5.1 ps (+7.1), power
57.88 mW (56.24) against the 59.0 mW bound, static drop 0.64% (0.53) under
the 1.07% share, register skew 16.6 ps (17.7), clock-tree slew 64.6 ps at
SS (49.6), spare reach 12.23 um (13.19), and no hold cell at any of the 13
SRAM clock pins' inputs. The part is a new abstract: same ports and the
same order on each edge, on shorter edges, and new timing models. The runs
are in ``runs/packed-1.rst``.

Carried from 1.7's review: the held-read fault of E1 is now planted in the
sign-off of 1.7 and 1.8, and the three STOPPED-event mutants that survive
the bench are proved equal at the ports from reset
(``runs/stop-event-mutants.rst``). The register table of the interface
document and the reset table of the specification read without error.

The release commit is a2d54bb. ``runs/release-1.8.rst`` holds its run:
from a clean checkout with an empty build folder, ``make signoff`` rebuilt
all eight configurations, the hand-off files of 1.0 to 1.7 equal to their
release records and the packed part's equal to those of build pk-2, and
ended with PASS for seven configurations and open for 1.3, whose one
failure (its arrival window against 1.1) stays listed in
``signoff/pending``. The release run of the sign-off command (``--release``) passed on the new
part ("SIGNOFF PASS cfr_1g25_low_power_packed: 31 passed; not applicable:
antenna, rebuilt, levels"), and CI passed in 17 min 43 s.

Closed in this release:

- A smaller part with the 1.7 function, its outline derived again at 53%,
  signed off with every target of 1.7.
- The held-read fault planted, and the surviving STOPPED-event mutants
  proved.

Left open:

- The tree stage's register skew depends on where the SRAM taps land: two
  scratch builds with small placement changes stopped at 35 ps against the
  25 ps bound (``runs/packed-1.rst``).
- The rows under banks 2 and 3 and between SB0 and SB1 are blocked, and the
  butterfly row and permutation channel run at 0.60 and 0.59 density.
- The bench gaps of 1.7 stay, since the bench is locked for this release.

Release 1.7
-----------

Release 1.7 makes the first change of function in the metal and via layers
alone. Software can now clear RUN and wait for an interrupt before a table
access, in place of polling ``STATUS.STOPPED``: ``EVENTS`` bit 2 STOPPED is
set at the core edge after ``STATUS.STOPPED`` rises, and ``IRQ_ENABLE`` bit
2 lets it raise ``irq`` (interface document, The STOPPED event). The part is
the signed-off 1.6 layout with 23 of its spare cells connected: five
flip-flops of the register cluster and 18 gates. No cell was added,
removed, moved or resized, so every base-layer mask of 1.6 stays valid, and
the clock tree, the scan chains and the abstract are 1.6's. Releases 1.0 to
1.6 are unchanged, and ``make signoff`` rebuilds each of them to its
release digests and then builds 1.7 on the new 1.6 layout.

The change is a small gate-level netlist in the spare cell types, whose
taps into the existing logic a script finds by query, and whose gates it
assigns to the nearest free spares (``doc/stop_event_eco.rst``). Each new
term enters ahead of its register's own hold and reset logic, and the RTL
reads the same register copy of ``stopped`` as the gates, which the review
asked for (design review, section Release 1.7, E1 to E3). Only the 44 nets
whose pins changed were routed again, on M1 to M7, and no further spare was
needed for timing. ``make equiv`` and the sign-off's equivalence check
prove the ECO's netlist equal to the patched RTL, the spare check holds
every used spare to its record, and eight planted mutants of the change
each fail the bench in the part's sign-off.

Against 1.6 the figures do not move: setup at SS +25.1 ps, hold at FF
+7.1 ps, register skew 17.7 ps, clock-tree slew 49.6 ps, power 56.24 mW,
and every SRAM clock arrival within 0.1 ps. The timing models differ from
1.6's by 2.1 ps at most. The runs are in ``runs/stop-event-1.rst``.

The release commit is 2c2d30a. ``runs/release-1.7.rst`` holds its run:
from a clean checkout with an empty build folder, ``make signoff`` rebuilt
all seven configurations, the hand-off files of 1.0 to 1.6 equal to their
release records and the STOPPED-event part's equal to those of build se-1,
and ended with PASS for six configurations and open for 1.3, whose one
failure (its arrival window against 1.1) stays listed in
``signoff/pending``. The release run of the sign-off command (``--release``)
passed on the new part ("SIGNOFF PASS cfr_1g25_low_power_stop_event: 31
passed; not applicable: antenna, rebuilt, levels"), and CI passed in
14 min 23 s.

Closed in this release:

- The first metal-only change, made from the spare field of 1.6 with no
  cell added, moved or resized, proved equal to its RTL and held to its
  record of used spares.

Left open:

- The field has served one change. Counting only groups with no used cell,
  it reaches every placed cell within 20.27 um (13.19 um in 1.6), and no
  check measures routing room around a group.
- The sign-off's mutant draw holds no mutant of the change, so eight planted
  mutants stand in for it; three hand-made mutants survive and were argued
  invisible at the ports.
- A core reset that ends before a cfg reset has cleared RUN is not covered
  by the bench.

Release 1.6
-----------

Release 1.6 adds a part that can take a change of function in the metal
and via layers alone. No earlier part has spare cells, and 1.1's step scale
added 487 cells to 1.0's placement. The new part is the low-power
1.25 GHz grade of release 1.4 (the 1.1 function at 800 ps with the SRAM
clocks gated, in the 1.1 footprint) laid out again with a field of 1,098
spare cells in 82 groups. Everything else is 1.4's: the RTL copy and its
patches, the constraints, the flow settings and the tree and tap plan, and
the limits of 1.4 bind it. Releases 1.0 to 1.5 are unchanged, and ``make
signoff`` rebuilds each of them to its release digests.

Each group holds a scan flip-flop with D tied low, two inverters, a buffer,
two NAND, two NOR, an AOI22, an OAI22, an XOR and an AO22 gate, all with
inputs on the group's own tie cell and outputs open. The groups stand on a
20 um grid, along the centre of each of the 13 strips and channels narrower
than the pitch, and where a placed cell was still far from one, so that no
placed cell is more than 14 um from a group (13.19 um on the part). A
cluster of 16 ``cfg_clk`` and 16 ``core_clk`` spare flip-flops with two sets
of gates stands at the register block, because every other group's
flip-flop takes ``core_clk`` by the majority of its neighbours. The
derivation is in the floorplan document (section Spare cells), the review of
the plan in the design review (section Release 1.6, S1 to S4), and the runs
in ``runs/spares-1.rst``.

The spare flip-flops hang on the ungated tree of their clock and sit in
the scan chains, and a spare flip-flop's output reaches only scan inputs,
so nothing sees them in functional mode. ``make equiv`` proves the part
equal to its RTL with ``scan_en`` at 0, matches every other register to
the synthesized netlist and follows each spare output, and the sign-off
command's equivalence check passes too. A project check (``make
spare-check``) holds the final layout to the insertion record, and four
planted faults in the part's sign-off (a strip's groups removed, an output
connected, a flip-flop on the other clock, a moved spare) each fail it.

Against 1.4, the part has 1,289 more cells, 182.6 um2 more cell area
(58.9% against 58.3% of the core) and 0.38 mW more power (56.24 mW against
55.85 mW, of the 59.0 mW bound), about 0.33 mW of it the spare flip-flops'
clock pins and the 27 tree buffers that reach them. Setup at SS is
+25.1 ps, hold at FF +7.1 ps, the register skew 17.7 ps at SS, the worst
clock-tree slew 49.6 ps, and no SRAM input carries a hold cell (1.4: 8). The
LEF and the pin order equal 1.4's byte for byte.

The release commit is bc81bd3. ``runs/release-1.6.rst`` holds its run:
from a clean checkout with an empty build folder, ``make signoff`` rebuilt
all six configurations, the hand-off files of 1.0 to 1.4 equal to their
release records and the spare-cell part's equal to those of build sp-4, and
ended with PASS for five configurations and open for 1.3, whose one failure
(its arrival window against 1.1) stays listed in ``signoff/pending``. The
release run of the sign-off command (``--release``) passed on the new part
("SIGNOFF PASS cfr_1g25_low_power_spares: 31 passed; not applicable:
antenna, rebuilt, levels"), and CI passed in 15 min 55 s.

Closed in this release:

- A part that can take a metal-only change, with a field of spare cells
  whose reach, mix, cluster, ties, clocks, chains and places a project check
  holds against the insertion record, and whose spare flip-flops are shown
  unobservable in functional mode.
- The cell row of the README's table, which read "100,000 planned", now
  gives the estimate of about 50,000 and the limit of 100,000.

Left open:

- No metal-only change has been made on the part, and no check measures the
  routing room around a group.
- The field widens the tree stage's register skew from 17.9 to 23.8 ps,
  under the 25 ps bound, and every ordinary group's flip-flop is on
  ``core_clk``, so the cluster holds the only ``cfg_clk`` spares.
- The part's timing models moved against 1.4's, so a chip that takes it in
  place of 1.4 is timed again.
- Every open item of 1.0 to 1.5 that concerns 1.4 holds for the part too,
  except its eight SRAM hold cells, of which the part has none.

Release 1.5
-----------

Release 1.5 changes no part. It closes the gaps that the testbench was
known to have, runs the reset-from-X check on each part's signed-off
netlist, plants a fault for each of these in every sign-off configuration,
and answers two questions about the flow without changing a released build.
A compact outline of the 1.3 part was planned first and withdrawn after its
review (Design review, section Release 1.5), because the same netlist in a
smaller core cannot start at the required 53% utilization.

The testbench now fails an unknown AXI4-Lite response code, which a
four-state run shows, and pins the edge at which a symbol captures its
threshold and iteration count (and, from 1.1 on, its step scale): a write
is timed against the first beat of a one-iteration symbol at four offsets
around its response edge, and the symbol must keep the old value before
the edge and take the new one at and after it. A new case (tone set C)
marks pruned-stage butterfly 161, positions 644 to 647, which kills the
seed-3 mutant that no case reached. The workload run keeps its stimulus,
so its cycle count and its activity for power are those of earlier
releases (``runs/bench-2.rst``). The reset check now also runs on each
part's final netlist, where the scan chains end on flip-flops without
reset, so ``scan_out`` is left out there and named with that reason
(``runs/xcheck-2.rst``).

Each configuration lists the faults that concern its RTL, each a patch or
a damaged copy of a built file that the sign-off command's faults check
plants in a copy of the project:

======================  ===============================================  ==========  ===================================
Fault                   Deliberate bug                                   Parts       Caught by
======================  ===============================================  ==========  ===================================
``threshold_late``      threshold captured one cycle after the first     1.0 to 1.4  bench, ``registers`` run
                        beat
``iterations_late``     iteration count captured one cycle late          1.0 to 1.4  bench, ``registers`` run
``step_scale_late``     step scale captured one cycle late               1.1 to 1.4  bench, ``step_scale`` run
``mask_161_inverted``   butterfly 161's mask bit inverted (the seed-3    1.0 to 1.4  bench, ``tones`` run
                        mutant)
``bresp_unknown``       upper bit of an OKAY write response unknown      1.0 to 1.4  four-state ``registers`` run
``rresp_unknown``       upper bit of an OKAY read response unknown       1.0 to 1.4  four-state ``registers`` run
``xcheck_lost_reset``   ``m_axis_tlast``'s flip-flop fed back on itself  1.0 to 1.4  ``make xcheck-final``
                        in the final netlist
======================  ===============================================  ==========  ===================================

Two flow questions were answered in scratch builds that no released build
reads. With the placement stage's hold padding taken out, the low-power
grade met hold at FF from the repair against the built tree alone (+7.2 ps
at sign-off) with no hold cell at any SRAM, 533 fewer cells and power within
0.1 mW, while the low-power part needed 109 more hold buffers and 0.22 mW
more (``runs/hold-2.rst``). A second placement seed on the 1.0 and 1.1
floorplan reached global route with no overflow and +10.1 ps without
repair, where the released seed had -9.1 ps before its repair
(``runs/seed-1.rst``). Both stay open for the next job on a part.

The release commit is 045a2c4. ``runs/release-1.5.rst`` holds its run:
from a clean checkout with an empty build folder, ``make signoff`` rebuilt
all five parts to their release digests, now with the faults check and the
reset check on each final netlist, and ended with PASS for four
configurations and open for 1.3, whose one failure (its arrival window
against 1.1) stays listed in ``signoff/pending``. The release runs of the
sign-off command (``--release``) passed on all five configurations. No
figure of a part moved: every record check passed, and the workload still
takes 33,288 cycles a symbol with 6 iterations. Mutants stay at 29 of 30
over all modules and 18 of 20 in control logic in every part, and the
seed-3 draw now catches all 30 (``runs/bench-2.rst``).

Closed in this release:

- An unknown AXI4-Lite response code fails the testbench's comparison.
- A threshold, an iteration count or a step scale captured one cycle late
  fails the testbench.
- The seed-3 mutant at positions 644 to 647 is caught.
- The reset check runs on the final netlist of every part, and every
  planted fault is caught in every part that carries its logic.

Open items are gathered in section Open items at the end.

Release 1.4
-----------

Release 1.4 adds a fourth part of the macro, meant to replace 1.2 on chips
whose clock plan gives the engines 1.25 GHz: the 1.2 grade (the 1.1
function at 800 ps in the 1.1 footprint) with each SRAM's clock gated by
its chip enable, as in 1.3. The RTL is 1.3's gating patch on the grade's
copy. Each gate stands beside its SRAM, and a tap buffer of its own hangs
it on the clock tree where the SRAM needs no hold cell, so the tree's
trunk sees 1.2's tap load (``doc/low_power_grade.rst``,
``runs/grade-low-power-1.rst``). 1.3 had made each gate the tap cell
itself, which raised its register skew to 35.1 ps. ``make grade-low-power``
builds the part in ``build/cfr_1g25_low_power`` from a copy of the 1.1
sources with the patches of ``grade/``, ``low_power/`` and
``grade_low_power/``, and ``signoff/cfr_1g25_low_power.toml`` signs it off.
Releases 1.0 to 1.3 stay as they are: ``make signoff`` rebuilds them and
checks their hand-off files against their release records.

The release commit is ee78b3f. ``runs/release-1.4.rst`` holds the run
that made the figures below: from a clean checkout with an empty build
folder, ``make signoff`` rebuilt and signed off 1.0, 1.1, the grade, the
low-power part and the low-power grade, each with the equivalence of its
final netlist and every project check, and ended with PASS for four
configurations and open for 1.3, whose one failure (its arrival window
against 1.1) is listed in ``signoff/pending``; it exited 0. The release
runs of the sign-off command (``--release``) passed on all five
configurations. The part's figures and hand-off files equal those of build
glp-2 (``runs/grade-low-power-1.rst``).

=============================  ====================  ===========  ===========  ===========  ===========  ===========
Target                         Specification         1.4 part     1.3 part     1.2 grade    1.1          1.0
=============================  ====================  ===========  ===========  ===========  ===========  ===========
``core_clk`` period            889 ps (grades 800)   800 ps       889 ps       800 ps       889 ps       889 ps
Setup, SS                      met                   +25.6 ps     +22.7 ps     +19.3 ps     +29.1 ps     +36.5 ps
Hold, FF                       met                   +7.4 ps      +7.9 ps      +7.3 ps      +5.9 ps      +6.0 ps
Shift mode, 200 MHz            met                   +3.75 ns     +3.72 ns     +3.77 ns     +3.74 ns     +3.74 ns
Symbol, without scaler waits   39,000 cycles         33,288       33,288       33,288       33,288       33,288
Iterations per symbol          6                     6            6            6            6            6
High-clip peak growth at       0 at most             -990         -990         -990         -990         n/a
0x0C00
Power, workload (estimate)     1.4 part 59.0 mW at   55.85 mW     49.98 mW     76.20 mW     68.26 mW     68.09 mW
                               most
of it in the SRAMs                                   39.92 mW     35.98 mW     58.54 mW     52.74 mW     n/a
of that on their clock pins                          11.76 mW     10.58 mW     30.26 mW     27.23 mW     n/a
SRAM edges only in enabled     every SRAM            9 of 9       9 of 9       0 of 9       0 of 9       n/a
cycles
SRAM arrival against 1.2, SS   reported              -10.6 to     n/a          n/a          n/a          n/a
                                                     +64.3 ps
Hold cells at SRAM inputs      reported              8            0            146          61           n/a
Register skew, SS              reported              15.1 ps      35.1 ps      18.8 ps      19.7 ps      n/a
Clock-tree slew, SS and FF     80 ps at most (1.4)   69.3, 56.6   73.6, 59.7   72.2, 63.0   84.9, 75.6   n/a
                                                     ps           ps           ps           ps
``scan_en`` setup arc, SS      reported              522.2 ps     n/a          319.1 ps     n/a          n/a
Static IR drop, own            3% per rail           0.51%        1.42%        0.60%        1.42%        1.42%
Footprint against 1.2          0 changes             0            n/a          n/a          n/a          n/a
SLVT share                     35% at most           0%           0%           0%           0%           0%
Register fanout                32 endpoints at most  32           32           32           32           32
Die area                       30,782 to 30,783 um2  30,782.7     30,782.7     30,782.7     30,782.7     30,782.7
                                                     um2          um2          um2          um2          um2
Cells (Vt-mix count)                                 54,534       52,498       55,140       52,043       51,556
DRC, LVS, router                                     0, clean, 0  0, clean, 0  0, clean, 0  0, clean, 0  0, clean, 0
Mutants, coverage              85%, 70%; 90%         97%, 90%;    97%, 90%;    97%, 90%;    97%, 90%;    97%, 90%;
                                                     100%         100%         100%         100%         100%
=============================  ====================  ===========  ===========  ===========  ===========  ===========

Every slack and the power rest on the SRAMs' typical-only views with a 10%
derate, so they are estimates. The 1.3, 1.2, 1.1 and 1.0 columns are those
of their release records and of the project's clock report on builds whose
hand-off files equal those records; 1.2's SRAM clock pins are from run
record power-2.

Verdicts of the release run (``--release``):

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_1g25_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Closed in this release:

- The part at 800 ps with no SLVT cell, proved equal to its patched RTL and
  signed off with its goals: power 55.85 mW against the bound of 59.0 mW,
  the kept die area, 39,000 cycles, six iterations, the high-clip figure at
  most 0.
- Every SRAM sees a clock edge only in its enabled cycles in the workload
  (``scripts/check_sram_gating.py`` on the sign-off run; it fails on 1.2).
- The 80 ps clock-path limit in both modes' constraints, held by the tree
  stage at every tree pin and by the clock report at SS and FF in both
  modes.
- Register skew at SS of 15.1 ps, below 1.2's 18.8 ps; the cause of 1.3's
  35.1 ps is on record (``runs/low-power-1.rst``, Register skew at SS).
- The footprint: no change of ports, pins, pin order or outline against
  1.2's final layout, the LEF byte-identical to 1.2's and every macro where
  1.2's stands.
- From 1.3: the missed arrival window now stands in ``signoff/pending``
  with its best figures and cause, and ``make signoff`` ends with one line
  for each configuration (PASS, open where every failure is listed, or
  FAIL) and fails only on an unlisted failure. A four-state run of the
  whole workload on 1.1's RTL found no unknown read data of an idle SRAM at
  a port, an SRAM pin or a register that is read (``runs/xprop-1.rst``),
  so 1.3 and 1.4, which hold the last word there, change nothing that is
  used. The scan cell models cover every clock-gate size, and the bench
  runner without them is gone.

What stays open, each with its reason:

- The clock report counts eight hold cells at the inputs of bank 0,
  bank 1 and the tone table (1.2: 146). The placement stage's repair put
  them there at ideal clocks, before the tree; the tree stage and later
  stages added none at any SRAM (``runs/grade-low-power-1.rst``). Bank 3
  and SB2 stop one tree level under the 24 ps hold aim, because a higher
  tap would take a shared trunk net over the 75 ps slew aim.
- The ``scan_en`` setup arc grew to 522.2 ps at SS, more than the 420 ps
  that the plan expected. No mode of the macro times it; the integration
  notes say that it must be held at 0 in functional mode.
- 1.3's arrival window against 1.1 stays missed and listed
  (``signoff/pending``, ``cfr_low_power/sram-arrival``), so ``make
  signoff`` reports 1.3 as open.
- One placement seed; the first placement read 15 gcells over capacity by
  one track in the trial route (none at global route).
- All that stays open for 1.3, 1.2, 1.1 and 1.0 (below) stays open for the
  part, except the clock slew limit and the unknown read data of idle
  SRAMs.

Release 1.3
-----------

Release 1.3 adds a third part of the macro, meant to replace 1.1 on the
chip: the 1.1 function at 1.125 GHz in the 1.1 footprint, with each SRAM's
clock gated by its chip enable. The SRAMs are enabled in 39% of the bench
workload's macro-cycles, and their clock pins took 27.23 mW of 1.1's
68.26 mW (``runs/power-1.rst``). Each SRAM wrapper now puts a strong clock
gate (ICGx8DC, chosen from the views) in front of its macro, with ``scan_en``
as its test enable, and the tree stage hangs that gate on the clock tree in
place of 1.1's tap buffer (``doc/low_power.rst``, ``runs/low-power-1.rst``).
``make low-power`` builds it in ``build/cfr_low_power`` from a copy of the
1.1 sources with the patches and settings of ``low_power/``, and
``signoff/cfr_low_power.toml`` signs it off. Releases 1.0 to 1.2 stay as
they are: ``make signoff`` rebuilds them and checks their hand-off files
against their release records.

The release commit is 220154d. ``runs/release-1.3.rst`` holds the run
that made the figures below: from a clean checkout with an empty build
folder, ``make signoff`` rebuilt and signed off 1.0, 1.1, the grade and the
part, each with the equivalence of its final netlist and every project
check, and the release runs of the sign-off command (``--release``) passed
on all four configurations. ``make signoff`` itself exited with an error,
for the part's ``sram-arrival`` check alone (open, below). The part's
figures and hand-off files equal those of build lp-3
(``runs/low-power-1.rst``).

=============================  ====================  =============  =============  =============  =============
Target                         Specification         1.3 part       1.2 grade      1.1            1.0
=============================  ====================  =============  =============  =============  =============
``core_clk`` period            889 ps (grade 800)    889 ps         800 ps         889 ps         889 ps
Setup, SS                      met                   +22.7 ps       +19.3 ps       +29.1 ps       +36.5 ps
Hold, FF                       met                   +7.9 ps        +7.3 ps        +5.9 ps        +6.0 ps
Shift mode, 200 MHz            met                   +3.72 ns       +3.77 ns       +3.74 ns       +3.74 ns
Symbol, without scaler waits   39,000 cycles         33,288         33,288         33,288         33,288
Iterations per symbol          6                     6              6              6              6
High-clip peak growth at       0 at most             -990           -990           -990           n/a
0x0C00
Power, workload (estimate)     part 54.0 mW at       49.98 mW       76.20 mW       68.26 mW       68.09 mW
                               most
of it on the SRAM clock pins                         10.58 mW       n/a            27.23 mW       n/a
SRAM edges only in enabled     every SRAM            9 of 9         n/a            0 of 9         n/a
cycles
SRAM clock arrival against     within 5 ps           0 of 9 at SS   n/a            n/a            n/a
1.1                                                  (-43.8 to
                                                     +46.2 ps)
Hold cells at SRAM inputs      1.1's or fewer        0 at each      n/a            37 (SB0),      n/a
                                                     SRAM                          24 (tone)
Clock-tree slew, SS and FF     88 ps at most         73.6, 59.7     n/a            84.9, 75.6     n/a
                               (part)                ps
Static IR drop, own            3% per rail           1.42%          0.60%          1.42%          1.42%
Footprint against 1.1          0 changes             0              0              n/a            n/a
SLVT share                     35% at most           0%             0%             0%             0%
Register fanout                32 endpoints at most  32             32             32             32
Die area                       30,782 to 30,783 um2  30,782.7 um2   30,782.7 um2   30,782.7 um2   30,782.7 um2
Utilization, routed                                  57.5%, 52,498  58.6%, 55,140  57.6%, 52,043  57.3%, 51,556
                                                     cells          cells          cells          cells
DRC, LVS, router                                     0, clean, 0    0, clean, 0    0, clean, 0    0, clean, 0
Mutants, coverage              85%, 70%; 90%         97%, 90%;      97%, 90%;      97%, 90%;      97%, 90%;
                                                     100%           100%           100%           100%
=============================  ====================  =============  =============  =============  =============

Every slack and the power rest on the SRAMs' typical-only views with a 10%
derate, so they are estimates. The 1.2, 1.1 and 1.0 columns are those of
their release records; 1.1's clock-tree slew and SRAM hold cells are the
project's clock report on a 1.1 build whose hand-off files equal its
release record.

Verdicts of the release run (``--release``):

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Closed in this release:

- The part at 889 ps with no SLVT cell, proved equal to its patched RTL and
  signed off with its goals: power 49.98 mW against the bound of 54.0 mW,
  the kept die area, 39,000 cycles, six iterations, the high-clip figure at
  most 0.
- Every SRAM sees a clock edge only in its enabled cycles in the workload
  (``scripts/check_sram_gating.py`` on the sign-off run; it fails on 1.1).
- The 88 ps clock-path limit in both modes' constraints, checked in the
  tree and global-route stages and by the clock report at SS and FF in both
  modes; no SRAM input needs a hold cell.
- The footprint: the frozen check finds no change of ports, pins, pin order
  or outline against 1.1, and the part's LEF is byte-identical to 1.1's.

What stays open, each with its reason:

- The SRAM clock arrivals miss the 5 ps window against 1.1 on every SRAM at
  SS (-43.8 to +46.2 ps) in all three builds that went to the end, so the
  project check ``sram-arrival`` fails and ``make signoff`` exits with an
  error for it. The tree is rebuilt, a tree level moves an arrival by about
  24 ps and a place by 5 to 10 ps, the tree stage's estimate moved by -52
  to +14 ps to the routed arrival by tap, and 1.1's geometry at SB0 and the
  tone table would break the 88 ps limit with the gate
  (``runs/low-power-1.rst``). The hold-cell count, which the window was to
  protect, is met.
- SRAM read data after an idle cycle is now the last word read instead of
  the model's unknown; the bench runs two-state, and no four-state run over
  the workload was made to show that no logic uses it.
- Register skew at SS is 35.1 ps against 1.1's 19.7 ps, and the cfg_clk
  tree sits 31.7 ps later, which moves the AXI4-Lite arcs of the timing
  models (``doc/integration.rst``, The low-power part).
- All that stays open for 1.2, 1.1 and 1.0 (below) stays open for the part,
  except the clock slew limit, which the part now has.

After the release commit, ``tb/scan/cell_models.sh`` was changed to write a
model for every clock-gate size in the Liberty, ICGx8DC included, so the
scan shift and reset runs of the part need no extra models. The bench
runner ``scripts/run_bench.sh``, which had no model for ICGx8DC and which
neither CI nor ``make signoff`` used, was removed. The testbench runs in the
sign-off command's ``bench`` check.

Release 1.2
-----------

Release 1.2 adds a second part of the macro: the 1.1 function, with
``STEP_SCALE``, closed at 1.25 GHz (800 ps) for radio units whose clock
plan gives the engines 1.25 GHz. It is a new implementation from the 1.1
sources, not an ECO, and it fits the slot of 1.1: its outline, pin shapes
and pin order are 1.1's, and its abstract is byte-identical to 1.1's
(``doc/speed_grade.rst``, ``runs/grade-1.rst``). ``make grade`` builds it in
``build/cfr_1g25`` from a copy of the 1.1 sources whose only change is the
clocks, with the grade's own layout settings (``grade/``), and
``signoff/cfr_1g25.toml`` signs it off. Releases 1.0 and 1.1 stay as they
are: ``make signoff`` rebuilds both and checks their hand-off files against
their release records.

The release commit is 5dfc5fc. ``runs/release-1.2.rst`` holds the run that
made the figures below: from a clean checkout with an empty build folder,
``make signoff`` rebuilt and signed off 1.0, 1.1 and the grade, each with
the equivalence of its final netlist and every project check, and the
release runs of the sign-off command (``--release``) passed on all three
configurations.

=============================  ====================  ==============  ==============  ==============
Target                         Specification         1.2 grade       1.1             1.0
=============================  ====================  ==============  ==============  ==============
``core_clk`` period            grade 800 ps, others  800 ps          889 ps          889 ps
                               889 ps
Setup, SS                      met                   +19.3 ps        +29.1 ps        +36.5 ps
Hold, FF                       met                   +7.3 ps         +5.9 ps         +6.0 ps
Shift mode, 200 MHz            met                   +3.77 ns        +3.74 ns        +3.74 ns
Symbol, without scaler waits   39,000 cycles         33,288          33,288          33,288
Iterations per symbol          6                     6               6               6
High-clip peak growth at       0 at most             -990            -990            n/a
0x0C00
Power, workload (estimate)     grade 83.4 mW at      76.20 mW        68.26 mW        68.09 mW
                               most
Static IR drop, own            3% per rail           0.60%           1.42%           1.42%
Footprint against 1.1          0 changes             0               n/a             n/a
SLVT share                     35% at most           0%              0%              0%
Register fanout                32 endpoints at most  32              32              32
Die area                       30,782 to 30,783 um2  30,782.7 um2    30,782.7 um2    30,782.7 um2
Utilization, routed                                  58.6%, 55,140   57.6%, 52,043   57.3%, 51,556
                                                     cells           cells           cells
DRC, LVS, router                                     0, clean, 0     0, clean, 0     0, clean, 0
Mutants, coverage              85%, 70%; 90%         97%, 90%; 100%  97%, 90%; 100%  97%, 90%; 100%
=============================  ====================  ==============  ==============  ==============

Every slack and the power rest on the SRAMs' typical-only timing views with a
10% derate, so they are estimates. Verdicts of the release run:

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Closed in this release:

- The grade at 800 ps with no SLVT cell, no RTL change and 1.1's macro
  places, proved equal to the patched 1.1 RTL and signed off with its goals
  (power at most 83.4 mW, the kept die area, 39,000 cycles, six iterations,
  the high-clip figure at most 0).
- The footprint: the sign-off command's frozen check finds no change of
  ports, pins, pin order or outline against the 1.1 final layout, and the
  abstract check finds the grade's LEF pins equal to 1.1's.
- A drop-in supply: the grade's denser internal grid holds its own drop to
  0.60%, below the 1.07% that leaves a chip grid built for 1.1 within 3% at
  the grade's power bound (``doc/integration.rst``, The 1.25 GHz grade).
- Timing models within 0.53 ps of the flat layout, with the port buffers
  beside their pins.

What stays open, each with its reason:

- ``signoff/pending`` is empty: no sign-off check of the three
  configurations is open.
- The clock report has no clock-path slew limit in the constraints to judge
  by. It measures every tree pin at SS and FF in both modes, and the SRAM
  clock pins read up to 72.2 ps at SS (1.1 and 1.0 read more); the sign-off
  command holds the flip-flops' clock pins to 60 ps at TT.
- The grade's DRC windows hold more markers in the unjudged rules that the
  kit's own cells break (57,505 against 30,359 for 1.1), mostly via
  enclosures that follow its twice as many grid vias.
- One placement seed; the grade's worst setup path is the input stream's
  ``s_axis_tvalid`` into the ingest buffer (+19.3 ps).
- All that stays open for 1.1 and 1.0 (below) stays open for the grade.

Release 1.1
-----------

Release 1.1 adds ``STEP_SCALE`` (offset 0x01C), a scale of the update's step
that software lowers for high clip rates, so that the engine stays stable
where many samples exceed the threshold (specification, Update and Operating
range). It is made as a functional ECO on the signed-off 1.0 layout: the
outline, pins, pin order and the place of every 1.0 cell are kept, and 487
cells are added (``doc/step_scale_eco.rst``, ``runs/eco-1.rst``). The 1.0
sources and flow scripts are unchanged; the change is a set of patches and
ECO stages in ``eco/``, built in ``build/cfr_step_scale`` and signed off by
its own configuration, ``signoff/cfr_step_scale.toml``.

The release commit is 8405c3e. ``runs/release-1.1.rst`` holds the run that
made the figures below: from a clean checkout with an empty build folder,
``make signoff`` rebuilt 1.0 and signed it off (SIGNOFF PASS, 29 checks),
then built the ECO on it and signed that off (SIGNOFF PASS, 30 checks), each
with the equivalence of its final netlist and every project check passing;
the release runs of the sign-off command (``--release``) on both
configurations passed too. The same figures came from the ECO's first
sign-off (``runs/eco-1.rst``), and the ECO's hand-off files came out
byte-identical in both builds.

=============================  ====================  ==============  ==============
Target                         Specification         1.1 (ECO)       1.0
=============================  ====================  ==============  ==============
``core_clk`` setup, SS         889 ps                +29.1 ps        +36.5 ps
Hold, FF                       met                   +5.9 ps         +6.0 ps
Shift mode, 200 MHz            met                   +3.74 ns        +3.74 ns
Symbol, without scaler waits   39,000 cycles         33,288          33,288
Iterations per symbol          6                     6               6
High-clip peak growth at the   0 at most             -990            n/a
stated scale 0x0C00
Cells added by the ECO         824 at most           487             n/a
Start cells moved, resized,    0                     0, 0, 0         n/a
removed
Register fanout                32 endpoints at most  32              32
SLVT share                     35% at most           0%              0%
Static IR drop                 3% per rail           1.42%           1.42%
Die area                       30,782 to 30,783 um2  30,782.7 um2    30,782.7 um2
Utilization, routed                                  57.6%, 52,043   57.3%, 51,556
                                                     cells           cells
Power, workload                                      68.3 mW         68.1 mW
                                                     (estimate)      (estimate)
DRC, LVS, router                                     0, clean, 0     0, clean, 0
Mutants, coverage              85%, 70%; 90%         97%, 90%; 100%  97%, 90%; 100%
=============================  ====================  ==============  ==============

Every slack and the power rest on the SRAMs' typical-only timing views with a
10% derate, so they are estimates.

Closed in this release:

- ``STEP_SCALE`` in the RTL, the model and the bench, as patches; the model
  states 0x0C00 for thresholds with up to 37.5% of samples above, and the
  bench's high-clip run shows no peak growth there.
- The ECO on the 1.0 layout, with no start cell moved, resized or removed,
  proved equal to the patched RTL before routing and at the end.
- Hand-off files that are byte-identical whatever folder builds them
  (``runs/handoff-location-1.rst``), and a floorplan picture with its SRAMs
  labelled.

What stays open, each with its reason:

- ``signoff/pending`` is empty: no sign-off check of either configuration is
  open.
- Setup at SS is 7.4 ps lower than 1.0's, on a start path whose register
  now also drives its tap; the ECO's repair may not resize start cells.
- The bench does not catch a scale captured one cycle late, as it does not
  for the threshold and the iteration count in 1.0.
- On a wrong patch, the pre-routing equivalence check fails by running out
  of its 900 s budget without a proof, not with a counterexample
  (``runs/eco-1.rst``).
- All that stays open for 1.0 (below) stays open for 1.1.

Release 1.0
-----------

Release 1.0 is signed off at commit e8c4c8d (``runs/release-1.0.rst``), and
``make signoff`` still rebuilds and signs it off with its record check. Its
hand-off SDC files now name the layout by file name and digest instead of
the build folder's path, so their SHA-256 differ from the 1.0 release record;
the other seven hand-off files keep their digests. What stays open for 1.0:

- The layout has one placement seed's run. Its tightest routing spot lies
  east of SB1's pin face, where a trial route with twice the flow's reserve
  finds one gcell edge full; the flow's route leaves none full
  (``runs/route-2.rst``).
- ``LANES`` = 2 and 3 are described in the specification and are not built,
  and the transform unit bench runs at four lanes only.
- Figures that rest on the SRAM models are estimates until real SRAM views
  exist.
- SB0's inputs keep 37 hold buffers, because no tap of the tree clocks it
  early enough (``runs/hold-1.rst``).
- Three mutants of the default draw survive, each shown to change no port
  behaviour, and one of the seed-3 draw would need a tone set that marks
  positions 644 to 647.
- The sign-off command's rtl check rests on random cycles for the units
  under ``[[retimed]]``, which synthesis re-encodes; ``make equiv`` proves
  them.
- DRC ran on 68 of the die's 340 windows, as the command does at this size,
  and about 30,000 markers fell in rules that the kit's own cells also break.
- The abstract obstructs M1 to M8 over the whole die, so the chip can route
  over the macro on M9 only.

Figures of every part
---------------------

The README's table gives the main targets and figures of every part. The
rows that it leaves out are these:

====================================  ============  ============  ============  ============  ============  ============  ============  ============
Figure and target                     1.0           1.1           1.2           1.3           1.4           1.6           1.7           1.8
====================================  ============  ============  ============  ============  ============  ============  ============  ============
Footprint changes, 0 at most          n/a           0 from 1.0    0 from 1.1    0 from 1.1    0 from 1.2    0 from 1.2    0 from 1.6    new outline
Spare cells used                      n/a           n/a           n/a           n/a           n/a           n/a           23            n/a
Nets rerouted, 591 at most            n/a           n/a           n/a           n/a           n/a           n/a           44            n/a
ECO cells added, 824 at most          n/a           487           n/a           n/a           n/a           n/a           0             n/a
High-clip growth, 0 at most           n/a           -990          -990          -990          -990          -990          -990          -990
Mutants, control mutants, 85%, 70%    97%, 90%      97%, 90%      97%, 90%      97%, 90%      97%, 90%      97%, 90%      97%, 90%      97%, 90%
Line and branch coverage, 90%         100%          100%          100%          100%          100%          100%          100%          100%
DRC, LVS, router violations           0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0
Planted faults caught                 7 of 7        8 of 8        8 of 8        8 of 8        8 of 8        12 of 12      22 of 22      22 of 22
Reset from X, synthesized and final   PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS
====================================  ============  ============  ============  ============  ============  ============  ============  ============

Each column of both tables comes from the sign-off of the release build: 1.0
from ``runs/release-1.0.rst`` (commit e8c4c8d), 1.1 from
``runs/release-1.1.rst`` (commit 8405c3e), 1.2 from ``runs/release-1.2.rst``
(commit 5dfc5fc), 1.3 from ``runs/release-1.3.rst`` (commit 220154d) and 1.4
from ``runs/release-1.4.rst`` (commit ee78b3f). The 1.6 column comes from
the sign-off of build sp-4 (``runs/spares-1.rst``) and the project's checks
on it, and the release run of 1.6 (``runs/release-1.6.rst``, commit bc81bd3)
rebuilt the part to the same hand-off files and signed it off again. The
SRAM hold cells of 1.1 to 1.3 and the clock-tree slews of 1.3 and 1.4 are
the project's clock report on builds whose hand-off files equal those
records, and the register skew and SRAM hold cells of 1.4 and 1.6 are the
SRAM report of their release runs. The skew of 1.4 and 1.6 is bounded at
25 ps at the tree stage, and 1.3 may have no more hold cells at an SRAM than
1.1. The rows of planted faults, reset from X, release run and ``make
signoff`` of 1.0 to 1.4 come from the release run of 1.5
(``runs/release-1.5.rst``, commit 045a2c4), which rebuilt every part to its
release digests with the planted faults and the reset check on the final
netlist added, and whose ``make signoff`` reports 1.3 as open because its
one failure is listed in ``signoff/pending``. Those of 1.6 come from its own
release run. The 1.7 column comes from the sign-off of build se-1
(``runs/stop-event-1.rst``, built from commit 8702b91) and the project's
checks on it, and the release run of 1.7 (``runs/release-1.7.rst``, commit
2c2d30a) rebuilt every part to its release digests, the ECO to the same
hand-off files as se-1, and signed it off again. The 1.8 column comes from
the sign-off of build pk-2 (``runs/packed-1.rst``, built from commit 3dddc08
with its GDS streamed again at 0ed544f) and the project's checks on it; its
skew, slew and SRAM hold cells are its clock report, and its planted faults
include the held-read fault of 1.7's review, which the 1.7 configuration now
plants too. The release run of 1.8 (``runs/release-1.8.rst``, commit
a2d54bb) rebuilt every part to its release digests and the packed part to
the same hand-off files as pk-2, and its figures and verdicts give those
four rows of 1.7 and 1.8. The counts of planted faults and the reset check
of every part are those of the release run of 1.9 (``runs/release-1.9.rst``),
which added a fault to every part and ``irq`` phases to the
reset check. Every slack, the power and the static drop rest on
the SRAMs' typical-only views with a 10% derate, so they are estimates.

Hand-off files
--------------

Each part's target (README, section Building and signing off) writes its
files into the ``handoff`` folder of its build: ``build/cfr``,
``build/cfr_step_scale``, ``build/cfr_1g25``, ``build/cfr_low_power``,
``build/cfr_1g25_low_power``, ``build/cfr_1g25_low_power_spares``,
``build/cfr_1g25_low_power_stop_event`` and
``build/cfr_1g25_low_power_packed`` for 1.0 to 1.4 and 1.6 to 1.8. From 1.2
on, the names start with the configuration's name in place of ``cfr`` (for
example ``cfr_1g25_low_power_func_ss.sdc`` and
``cfr_1g25_low_power_pin_order.txt``). The integration notes
(``doc/integration.rst``) say what each file holds, how to use it and what
differs between the parts. The release records give the whole SHA-256 of
each file, and ``runs/release-digests.sha256`` (1.0 and 1.1) and
``runs/release-digests-*.sha256`` (one file for each later part) hold those
that ``make signoff`` checks.

The abstract and the pin order are the same file in 1.0 to 1.7. The packed
part of 1.8 has an abstract of its own, and its pin order file equals the
others. The four constraint files of 1.0 name the layout by file name and
digest from release 1.1 on, so ``runs/release-digests.sha256`` gives for
them the digests of the 1.0 rebuild in the record of release 1.1. The
record of release 1.0, built before that change, gives ``fed70780e0a2f197``
(func, FF), ``5c29c0aab80c0569`` (func, SS), ``6b25e129361c800c`` (shift,
FF) and ``88e9be4663cf10e7`` (shift, SS).

Open items
----------

These items stand open after the release run of 1.9 (commit 2b56c2c), each
headed by the part that it concerns.

- 1.8: the tree stage's register skew depends on where the SRAM taps land.
  Two scratch builds whose placement differed a little from the release
  build's (pk-3 with the banks at 1.7's height, pk-4 with the M8 straps
  moved) stopped at 35.0 and 35.6 ps against the 25 ps bound, because the
  hold search put four taps on a trunk net that a BUFx4 drives and took
  1,830 registers 25 ps late. The search bounds a tapped net's slew, not
  the delay that its taps add; bounding that delay left the SRAM inputs
  with up to 50 ps of hold to repair (``runs/packed-1.rst``). The release
  build repeats exactly, at 17.9 ps.
- 1.8: the bank pairs stand 6.48 um above the south edge, so the rows under
  banks 2 and 3 and between SB0 and SB1 are blocked, and the butterfly row
  and the permutation channel run densest, at 0.60 and 0.59
  (``doc/floorplan.rst``). Hold at FF is +5.1 ps (1.7: +7.1 ps) and the
  power leaves 1.12 mW to the 59.0 mW bound.
- 1.8: the last M8 strap ends 0.48 um above the core, so the VSS supply
  pins run to 179.76 um and the GDS stream moves their label onto the
  0.001 um grid.
- 1.8: after a write the tone table's read data holds the last word read,
  where 1.7's macro gave the old word of the written address; no unit reads
  table data after a write, and the ports see no difference.
- 1.7: the change used 23 spares, five of them flip-flops of the register
  cluster. Counting only groups with no used cell, the field now reaches
  every placed cell within 20.27 um (13.19 um in 1.6), because the cluster
  and groups g055, g062 and g080 each gave a cell; each of them still holds
  free cells. No check measures routing room around a group, and the field
  has served one change only.
- 1.7: three mutants of the change survive the bench: the rise taken from
  ``stopped`` in place of its copy, and the clear toggle or its core-side
  copy of bit 2 reset to 1. ``make stop-event-mutants`` proves each equal
  to the 1.7 RTL at the ports from reset, with both copies starting from
  the same state, ideal clocks, no scan and the RTL's assertions left out
  (``runs/stop-event-mutants.rst``). The sign-off's own mutant draw picked
  none in the change, so nine planted mutants stand in for it. One of them,
  ``stop_event_rise_edge``, reads ``u_sequencer.stopped_next`` by a
  hierarchical name and rewrites the copy's assertion to suit.
- 1.7: working through the proofs suggests that a cfg reset of one cycle
  after an odd number of clears would clear a pending event, which the
  specification's minimum reset length of four cycles rules out; it was
  neither proved nor simulated. The two bench gaps that 1.7 left (a core
  reset that ends before a cfg reset has cleared RUN, and ``irq`` at the
  first edge of a cfg reset) are covered by the testbench of 1.9
  (``runs/reset-offsets-1.rst``).
- 1.9: the offset sweep runs d from -L-2, two cycles of gap with the core
  reset wholly before the cfg reset, and the specification gives the same
  outcome for every d <= -L-1; offsets further apart are not simulated. The
  order of start states at d = -10 to -5 and the start state at every other
  offset are drawn from the run's seed, so the RTL run sees one draw and the
  gate-level runs three more.
- 1.9: every case of the offset sweep offers a beat from the end of the
  core reset. The specification's table gives its edges for a source that
  offers a symbol; with RUN set and no beat offered, the interface document
  says only that STOPPED falls and rises, setting the event in 1.7 and 1.8,
  at every d <= 1-L, and no case runs both resets without a beat offered.
- 1.9: the planted fault ``accept_reset_lost`` also raises
  ``s_axis_tready`` one edge early after a core reset alone with RUN set.
  The offset sweep catches it by the edge of the first beat; no case of a
  core reset alone checks that edge.
- 1.6: one metal-only change has been made on the part (1.7). A change
  the size of 1.1's step scale needs more cells in one place than the field
  holds there and still needs a new layout.
- 1.6: the field's 112 flip-flops widen the tree stage's register skew from
  1.4's 17.9 ps to 23.8 ps, under 1.4's 25 ps bound (17.7 ps at sign-off
  against 15.1 ps). Grid points with no placed cell within 14 um are left
  out for this reason (``runs/spares-1.rst``). Every ordinary group's
  flip-flop is on ``core_clk`` by the majority rule, so the cluster's 16 are
  the only ``cfg_clk`` spares.
- 1.6: the timing models moved against 1.4's (1,117 of 1,178 arcs by more
  than 2 ps at SS), so a chip that takes 1.6 in place of 1.4 is timed
  again. The reach of 13.19 um leaves 0.81 um to the 14 um limit.
- 1.3: the SRAM clock arrivals miss the 5 ps window against 1.1 on every
  SRAM at SS (-43.8 to +46.2 ps) and on five at FF, so ``sram-arrival``
  fails, listed in ``signoff/pending``. The tree is rebuilt, a tree level
  moves an arrival by about 24 ps and a place by 5 to 10 ps, the tree
  stage's estimate moved by -52 to +14 ps to the routed arrival, and 1.1's
  taps at SB0 and the tone table would break the 88 ps limit with the gate
  (``runs/low-power-1.rst``). The hold-cell count that the window was to
  protect is met.
- 1.3: register skew at SS is 35.1 ps against 1.1's 19.7 ps, because each
  gate is its SRAM's tap cell. The cfg_clk tree sits 31.7 ps later, which
  moves the AXI4-Lite arcs of the timing models.
- 1.4: the clock report counts eight hold cells at bank 0, bank 1 and the
  tone table, which the placement stage's repair put there at ideal clocks.
  Bank 3 and SB2 stop one tree level under the 24 ps hold aim, because a
  higher tap would take a shared trunk net over the 75 ps slew aim. A
  scratch build of 1.4 with that early hold padding off met hold at FF
  (+7.2 ps) with no hold cell at any SRAM, 533 fewer cells and power within
  0.1 mW, but the same setting on 1.3 needed 109 more hold buffers and
  0.22 mW more (``runs/hold-2.rst``). The next job on a part decides whether
  to adopt it, after more than one build of each.
- 1.4: the ``scan_en`` setup arc is 522.2 ps at SS, more than the 420 ps
  that the plan expected. No mode of the macro times it, and the integration
  notes say that it must be held at 0 in functional mode.
- 1.0 and 1.1: SB0's inputs keep 37 hold buffers, because no tap of the
  tree clocks it early enough (``runs/hold-1.rst``). 1.1 also keeps 24 at
  the tone table.
- 1.0 to 1.2: the constraints set no clock-path slew limit. The clock report
  reads the SRAM clock pins at up to 72.2 ps at SS in 1.2, more in 1.1 and
  1.0, and the sign-off command holds the flip-flops' clock pins to 60 ps
  at TT.
- 1.1: setup at SS is 7.4 ps lower than 1.0's, on a start path whose
  register now also drives its tap, because the ECO's repair may not resize
  start cells.
- 1.1: on a wrong patch, the pre-routing equivalence check fails by running
  out of its 900 s budget, not with a counterexample (``runs/eco-1.rst``).
- Every part: one placement seed in each released layout. 1.0's tightest
  routing spot lies east of SB1's pin face, where a trial route with twice
  the flow's reserve finds one gcell edge full (``runs/route-2.rst``). 1.2's
  worst setup path is the input stream's ``s_axis_tvalid`` into the ingest
  buffer. 1.4's first placement read 15 gcells over capacity by one track in
  the trial route and none at global route. A second seed on the 1.0 and 1.1
  floorplan reached global route with no overflow and met timing there
  without repair (+10.1 ps against seed 1's -9.1 ps, ``runs/seed-1.rst``);
  it was not routed in detail, and the next job on a part decides whether to
  adopt it.
- Every part: an unknown AXI4-Lite response shows only in a four-state run;
  the sign-off bench, gate-level and mutant runs are two-state.
- Every part: with tone set C, 140 of the 256 pruned-stage butterflies are
  marked by some tone set, so an inverted mask bit of one of the other 116
  may still pass the bench.
- Every part: the reset check on the netlists runs without delays and from
  one seed (``runs/xcheck-2.rst``). Since 1.9 it drives registers and
  streams to make the events pending for its ``irq`` phases, with
  ``s_axis_tdata`` held at zero.
- Every part: ``LANES`` = 2 and 3 are described in the specification and not
  built, and the transform unit bench runs at four lanes only.
- Every part: figures that rest on the SRAM models are estimates until real
  SRAM views exist.
- Every part: three mutants of the default draw survive, each shown to
  change no port behaviour (``runs/bench-2.rst``).
- Every part: the sign-off command's rtl check rests on random cycles for
  the units under ``[[retimed]]``, which synthesis re-encodes, and ``make
  equiv`` proves them.
- Every part: DRC runs on 68 of the die's 340 windows, as the command does
  at this size. The markers in rules that the kit's own cells also break
  are not judged (30,359 for 1.1, 57,505 for 1.2, mostly via enclosures that
  follow its twice as many grid vias).
- Every part: the abstract obstructs M1 to M8 over the whole die, so the
  chip can route over the macro on M9 only.
