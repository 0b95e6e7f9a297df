Release 1.2: the 1.25 GHz grade
================================

Release 1.1 is signed off at 1.125 GHz and stays as it is. Release 1.2 adds a
second part of the same macro: the 1.1 function, ``STEP_SCALE`` included,
closed at 1.25 GHz (800 ps) for radio units whose clock plan gives the CFR
engines 1.25 GHz. It is a new implementation from the 1.1 sources, not an
ECO, and it fits the slot of 1.1: the die outline, the pin shapes and the pin
order are those of 1.1, so your chip sees the same abstract. This page is
the grade's plan as built: budgets, cells, power and supply, the floorplan
decision and the flow. The runs are in ``runs/grade-1.rst``, and the review
of this plan is in the Design review, section Release 1.2.

What stays and what changes
---------------------------

Function, cycles and latency do not change: butterfly latency 11 cycles,
33,288 cycles a symbol, six iterations, the high-clip figure at most 0. The
RTL, the bench, its cases and the 1.1 patches are used as they are, and no
RTL patch was needed.

The grade builds in ``build/cfr_1g25`` from its own copy of the 1.1 sources
(``make grade-src``: the 1.1 copy made by ``eco/make_copy.py``, plus the
constraints, with the two patches of ``grade/patch``).
``grade/patch/clocks.patch`` changes only the clocks: ``core_clk`` 0.800 ns
and ``cfg_clk`` 1.600 ns (period and target) in the copy's ``design.json``,
and the two ``create_clock`` lines of the copy's functional constraints.
``grade/patch/scan_en.patch`` is described under Flow.

Every grade-only difference lives in files that only the grade's build reads
(``grade/``, ``signoff/cfr_1g25.toml``) or behind a variable whose default
leaves 1.0 unchanged. The Makefile's ``VARIANT=1g25`` names the build
folder, the constraints, the hand-off names and the settings file
``grade/settings.tcl``, which ``flow/common.tcl`` sources after
``flow/settings.tcl`` when ``FLOW_SETTINGS`` names it. Release 1.0 reads
none of them, so its final layout keeps the digests of ``eco/start.sha256``
and 1.1 still starts from it. ``make signoff`` checks both against their
release records (``runs/release-digests.sha256``).

Hand-off files carry the grade's name (``cfr_1g25.gds`` and so on, with the
libraries ``cfr_1g25_ss`` and ``cfr_1g25_ff``). The cell in them is ``cfr``,
as in every part, so that your chip's instance needs no change when it
takes the faster part.

Clocks and budgets
------------------

Setup is timed at SS 0.63 V 100 C and hold at FF, with 27 ps setup and 8 ps
hold uncertainty, 5% derate on cells and wires and 10% on the SRAMs, as in
1.1. The port delays are the chip's wire and logic outside the macro, so
they stay in picoseconds and the internal budgets shrink with the period.

===================================  =========  =========  =====================================
Item                                 1.1        Grade      Derivation at 800 ps
===================================  =========  =========  =====================================
``core_clk`` period                  889 ps     800 ps     specification limit of the grade
``cfg_clk`` (core/2, synchronous)    1,778 ps   1,600 ps   twice ``core_clk``
scan shift, both clocks              5,000 ps   5,000 ps   unchanged
``s_axis_*`` internal budget         507 ps     418 ps     800 - 355 - 27
``m_axis_*`` internal budget         417 ps     328 ps     800 - 445 - 27
``s_axil_*`` internal budget         771 ps     593 ps     1,600 - 980 - 27
``core_rst_n`` internal budget       417 ps     328 ps     800 - 445 - 27 (output stream's)
``cfg_rst_n``, ``irq`` budget        771 ps     593 ps     1,600 - 980 - 27 (AXI4-Lite's)
SRAM read, clock to output           218 ps     240 ps     218 ps typical view, 10% derate
===================================  =========  =========  =====================================

Both stream interfaces start and end at a flip-flop beside their pins, as in
1.0. The SRAM read (240 ps derated) leaves 800 - 240 - 27 = 533 ps for the
logic between an SRAM output and the register that takes it, less that
register's setup. Every SRAM output goes to logic that ends in a register in
the same cycle. At the first placement at 800 ps the worst SRAM read had
305 ps of slack and the worst SRAM write 223 ps (ideal clocks, run
place-g2), so no read needs a register without logic in front. These
figures, like every slack, rest on the SRAMs' typical-only views and are
estimates.

Cells: SLVT by path
-------------------

The flow keeps its rule: SLVT at most 35% of the cells, given by path to what
LVT sizing and buffering cannot close, never for hold.

- Placement repairs setup in LVT. Only cells of paths that still fail after
  that repair are swapped to their SLVT twins, a round at a time, and the
  stage fails if the share ends above 35%.
- The clock-tree and global-route stages repair with SLVT barred.
- The timing ECO sizes before it buffers and tries LVT before SLVT, and
  fails if the share ends above 35%.
- Hold is repaired in LVT alone: with the ``HB*`` delay cells in the
  clock-tree stage, and with LVT buffers and sizing in the timing ECO. SLVT
  is barred in every hold step, and RVT is not loaded.

SLVT leaks about ten times as much as LVT (INVx2 at TT: 10.1 nW against
0.97 nW), which is small against the switching power. The grade closed with
no SLVT cell at all (Vt-mix check: 0%), because LVT repair met every path
once the layout no longer timed ``scan_en`` at the functional period.

Power
-----

Power at the bench workload is bounded by energy per cycle: at most 10% above
1.1's, that is 68.26 mW / 1.125 GHz x 1.25 GHz x 1.10 = 83.4 mW. At the
same activity per cycle, 1.1's 68.26 mW scales to 75.8 mW at 1.25 GHz,
which leaves 7.6 mW for the grade's larger cells. The sign-off ``power``
check measures it with the workload at the grade's clock (the copy's
``design.json`` gives 0.800 ns, and the check wants it within 1% of the
constraints' 800 ps). The grade draws 76.20 mW.

Supply
------

The macro powers for the static drop scale with the access rate by
1.25/1.125: 4.45 mW for each 256x128 SRAM, 2.23 mW for the 64x256 table and
1.67 mW for each 256x34 bank. The drop must stay within 3% of each rail.

The chip's grid and the macro share the 3%, because their drops add. With
1.1 the chip was left 1.58% at 68.26 mW. The same chip grid would drop about
1.93% at 83.4 mW, so a chip that keeps 1.1's grid needs the grade's own drop
at or below 1.07%. With 1.1's grid the grade dropped 1.71%, which scaling
1.1's 1.42% by the power at the bound (1.73%) had foretold.

Only the M9 stripes are supply pins. M5 to M8 lie under the abstract's
obstruction, so the grade can change them without changing the slot. The
grade puts its M5, M7 and M8 straps at half 1.0's pitch (2.7, 10.8 and
10.8 um). Its own drop is then 0.60% on each rail, at or below the 1.07%, so
a chip grid built for 1.1 stays usable: 1.93% + 0.60% = 2.53% at the power
bound. The integration notes give the current per rail and the share left
to your grid.

Floorplan decision
------------------

The first placement at 800 ps ran on 1.1's floorplan, unchanged: the same
outline, pins, macro places, channels, grid and taps (runs place-g1 and
place-g2).

- Failing path groups before repair: the worst paths (-89.5 ps in place-g1,
  -95.6 ps in place-g2) run inside a twiddle multiplier of the transform
  unit, register to register, with no SRAM or port in them, so moving macros
  does not shorten them. After the LVT repair of placement the worst
  functional paths were +38.8 ps in the scaler of the peak pass, +41.7 ps in
  the transform unit and +46.0 ps in the update unit (ideal clocks).
- SRAM paths: every read had at least 305 ps of slack and every write at
  least 223 ps, so neither the bank-to-twiddle distance nor the symbol
  buffers' distance to the transform banks limits the clock.
- Congestion: the trial global route of placement (30% reserve) found four
  gcells over capacity by one track, all just east of symbol buffer 1 at
  x = 30 to 32 um, y = 65 to 86 um: the spot that 1.0 already shows and that
  ``runs/route-2.rst`` traced to the ingest write data and the SB0 read data.
  The flow's own global route had none over capacity.
- The placement picture shows the same spread of cells as 1.0, with no
  pile-up at a macro face.

Decision: the macros stay where 1.1 has them. The grade's settings change
the internal grid and the port buffers' places, no floorplan setting.

Flow
----

The grade runs the whole 1.0 flow at 800 ps: synthesis, scan swap,
floorplan, power grid, global placement with port buffers, register clones
and scan stitching, placement, clock trees, global route, detailed route,
the timing ECO, finish, GDS, views and the hand-off files. The scan and
clock-gating rules are the same, and so is the fanout rule (no transform or
sequencer register over 32 endpoints, clones chosen from placed timing).
Hold at FF is repaired with LVT cells. The clock report measures slew at
every tree pin at SS and FF in each mode.

These changes came from the grade's runs, each with its cause in
``runs/grade-1.rst``:

- **Scan-input buffer check.** Scan stitching expected the second port
  buffering to add exactly one buffer for each chain. At 800 ps the
  timing-driven global placement takes out the port buffers of some
  ``s_axil_wdata`` inputs, which the second buffering puts back. The check
  now counts the buffers on the scan inputs alone. 1.0 is unchanged.
- **``scan_en`` bounded by the shift cycle in the layout's view**
  (``grade/patch/scan_en.patch``). The layout stages read the functional
  constraints with ``scan_en`` free, so that shift paths get hold repair. At
  800 ps that view timed ``scan_en`` (445 ps outside the macro) into the clock
  gates at the tree's root and into every scan enable, and the repair spent
  SLVT and buffers on paths that no mode has: the functional mode holds
  ``scan_en`` at 0 and the shift mode at 1. The grade's copy of the
  functional constraints therefore gives setup from ``scan_en`` six
  ``core_clk`` or three ``cfg_clk`` cycles (4.8 ns, inside the 5 ns shift
  cycle) with the hold check at its usual edge. The branch is taken only
  where ``LAYOUT_STAGE`` is set, which ``flow/common.tcl`` does. The timing
  views, the hand-off constraints and sign-off read the other branches, so
  the Liberty models keep every ``scan_en`` arc.
- **Denser internal grid** (``grade/settings.tcl``), as under Supply.
- **Port buffers beside their pins** (``grade/settings.tcl``). After global
  placement each port buffer is put at its pin and legalized there. Left to
  the placer, the AXI4-Lite buffers stood up to 92 um from their pins, and
  the Liberty model, which stands in for that net with a lumped pin load,
  differed from the layout by 2.01 ps on ``s_axil_awaddr[4]`` setup, over the
  check's 2 ps. Beside their pins the models agree within 0.53 ps.
- **Hold floor in the timing ECO** (``grade/settings.tcl``). The ECO treats
  hold under 5 ps as failing. Hold at FF moved by up to 2 ps between the
  ECO's extraction and the finish's, and by 1.5 ps more to sign-off, and the
  stage had left an endpoint at +1.1 ps that ended at -1.0 ps.

Two faults of the shared flow were fixed on the way, without changing 1.0's
layout. The stitching stage now writes its chain list as
``scan_chains_stitched.txt``, so that a rerun of global placement cannot
overwrite the tree stage's list in leaf order, and the 1.1 splice now reruns
when its start chains change.

Sign-off configuration
----------------------

``signoff/cfr_1g25.toml`` includes the limits file
``signoff/cfr_1g25.limits.toml`` and the shared project settings, names the
grade's design, netlist, DEF and GDS, and has the modes ``func`` and
``shift`` with the grade's constraints. The modes moved out of the shared
project settings into each configuration, since included files cannot
override each other. Its ``[frozen]`` table takes the 1.1 final DEF as start
and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, so that the
sign-off command proves the footprint. Its goals are the specification's:
power at most 83.4 mW, the kept die area, at most 39,000 uncontended cycles,
six iterations and the high-clip figure at most 0.

``make signoff`` builds and signs off 1.0, 1.1 and the grade, in that order,
and fails if any fails. CI runs the grade's ``lock`` and ``design`` checks
and reads its constraints with ``--early`` on its global placement.

Results
-------

============================  ====================  ====================
Figure (sign-off of grade-5)  Grade                 Target
============================  ====================  ====================
Setup, SS                     +19.3 ps              met at 800 ps
Hold, FF                      +7.3 ps               met
SLVT                          0%                    35% at most
Power at the workload         76.20 mW              83.4 mW at most
Static drop                   0.60% each rail       3%; 1.07% for 1.1's
                                                    chip grid
Cells                         55,140                about 50,000
Footprint against 1.1         0 changes             0
============================  ====================  ====================
