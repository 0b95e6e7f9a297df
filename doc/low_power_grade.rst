Release 1.4: the low-power 1.25 GHz grade
=========================================

Releases 1.0 to 1.3 stay as they are. Release 1.4 adds a fourth part of the
macro: the 1.2 grade (the 1.1 function at 1.25 GHz, 800 ps, in the 1.1
footprint) with each SRAM's clock gated by its chip enable, as in 1.3. It is
meant to replace 1.2 on chips whose clock plan gives the CFR engines
1.25 GHz. This page is the part's plan: the measured power and the
estimate, the gate and tap plan at 800 ps, the enable budget, the clock
slew limit and the flow. The review of this plan is in the Design review,
section Release 1.4.

Targets
-------

The limits of 1.2 (periods 800 and 1,600 ps, uncertainty, port budgets, its
scaled macro powers for the drop, top routing layer M7, the die-area goal
of the 1.1 outline), and two goals: power at the bench workload at most
59.0 mW, and the high-clip figure at most 0. Every other figure is 1.2's:
33,288 cycles a symbol, six iterations, butterfly latency 11 cycles, the
fanout rule, SLVT at most 35%, static drop within 3% per rail and at most
the 1.07% that 1.2 left for a chip grid built for 1.1, hold at FF repaired
in LVT or RVT alone. The part keeps 1.2's outline, pins, pin order and
macro places, so its LEF must equal 1.2's byte for byte.

Where 1.2's power goes
----------------------

Measured on the sign-off run of 1.2's layout with ``scripts/power_breakdown.py``
(run record power-2; the bench workload, 162,117 cycles at 800 ps, the
same enabled cycles as 1.1):

==========================================  ========  ========
Part of the power                           1.1 (mW)  1.2 (mW)
==========================================  ========  ========
Fixed macro power (limits, per instance)    24.00     26.71
SRAM clock pins                             27.23     30.26
SRAM data, address and enable pins          0.35      0.41
Leakage, SRAMs (1.16) and cells             1.22      1.23
Clock network                               3.09      3.53
Registers, logic and their wires            12.36     14.06
Total                                       68.26     76.20
Clock-pin power of the disabled cycles      16.65     18.51
==========================================  ========  ========

1.3 cut 1.1 by 18.28 mW: 16.76 mW in the SRAMs and 1.42 mW in the logic
(0.28 mW in registers, 1.14 mW in combinational cells, by the sign-off's
power groups; ``scripts/power_groups.py``). 1.37 mW of the logic saving
lies in the transform unit, behind the twiddle table's read data. The
SRAM model drives its read data unknown after an edge without chip
enable, and the two-state bench gives those bits a fixed value, so in 1.1
the twiddle table's read data toggles 0.311 times a bit and cycle. In 1.3
no edge reaches an idle SRAM and the data holds the last word (0.056).
The twiddle word register, the four copies of the multiplier's twiddle
operand and the multiplier arrays behind them switch that much less
(1.50 mW over the read data's fan-out, 1.04 mW of it in the multiplier
arrays). About 1.40 mW of the 1.42 mW is this change of activity; the
rest is the new layout. The saving thus rests on the model's unknown,
not on a real SRAM's outputs, which would hold in an idle cycle.

Estimate and bound
------------------

1.2's 76.20 mW less 1.3's SRAM and logic savings scaled by 1.25 / 1.125
(18.62 mW and 1.58 mW) gives 56.0 mW. The clock network does not fall as
in 1.3, where the gates took the place of the tap buffers: the part keeps
1.2's nine tap buffers (about 0.23 mW) and adds the nine gates (about
0.09 mW at 800 ps), so the estimate is about 56.1 mW. Layout moved 1.2's
logic by 0.42 mW against 1.1's scaled, so the estimate is 55.6 to 56.7 mW
against the bound of 59.0 mW. Counting the SRAM saving alone gives
57.6 mW.

The bound does not prove every gate: one bank gate left open costs about
0.8 mW and would still pass. The part's sign-off run is therefore checked
SRAM by SRAM with ``scripts/check_sram_gating.py``, as 1.3's is: the clock
edges that each SRAM sees in the workload must equal its enabled cycles
within 0.5% of all cycles. The check fails on 1.2's sign-off run.

What each SRAM sees
-------------------

The RTL is 1.3's gating patch unchanged, so each SRAM sees what it sees in
1.3 (see the plan of release 1.3, section What each SRAM sees):

- Enabled cycle (``ce`` high at the rising edge): a clock edge.
- Idle cycle (``ce`` low): no edge. The macro writes nothing and its read
  data holds the last word read, where the model of 1.1 and 1.2 goes
  unknown after an idle edge. A four-state run of the whole workload and
  every other bench run on 1.1's RTL (run record xprop-1) found no such
  unknown at a port, an SRAM pin, or a register that a valid or load flag
  lets any logic read, so no logic depends on the held word.
- Shift (``scan_en`` high): the gate is open, so every SRAM sees every
  edge, as in 1.2. Shifting can write the tables, which must be loaded
  again after scan test.
- Reset: the chip enables are registers with a synchronous reset. While
  ``core_rst_n`` is held the enables are low and the SRAMs see no edge.

Gate and tap plan at 800 ps
---------------------------

The gate is 1.3's ``ICGx8DC_ASAP7_75t_L`` in each SRAM wrapper. 1.3 made
each gate the SRAM's tap cell: the gate's clock pin hung on a trunk net of
the tree, up to 56 um from its SRAM. The run record low-power-1 (section
Register skew at SS) shows that this is what raised 1.3's register skew at
SS from 11.8 ps after the tree to 36.1 ps at its tree stage. The gate's
clock pin is 5.75 fF, 2.5 times the 2.26 fF of the ``BUFx12f`` that taps
1.1's and 1.2's SRAMs, four of the nine gates hung on one net that clocks
3,139 of the 9,063 registers, and the tap search's 3 ps bound on the
tapped net never counted the gate's own pin.

The part therefore taps each SRAM as 1.0 to 1.2 do and puts the gate
behind the tap:

- Each gate stands beside its SRAM's clock pin, so the gated net is a few
  micrometres long and the gate drives the SRAM's 25 fF pin directly.
- A ``BUFx12f`` tap buffer drives the gate's clock pin. The buffer stands at
  the tapped net's load nearest the SRAM, so the trunk sees the 2.26 fF that
  it sees in 1.2, and the long wire lies between buffer and gate, where it
  is routed at double width and spacing.
- The tap is found by the hold search of 1.0 to 1.2: from the net that
  drives the SRAM's nearest leaf up the tree, the first net where the
  SRAM's input hold at FF reaches 24 ps (the hold margin and 16 ps) while
  every input, the gate's enable included, keeps 100 ps of setup at SS. At
  FF the gate adds about 19 to 22 ps to the SRAM's arrival against 1.2's
  tap, about one level of the tree there.
- Taps that share a net load it for one another, so after the last tap
  every SRAM's hold is measured again and the search runs on from its tap
  for each one under 24 ps. A gated tap never moves to a net whose
  estimated slew it would take over 75 ps.
- The tree stage fails if the register skew at SS after repair is over
  25 ps (1.2's tree stage reads 21.4 ps).

No arrival window is set. The record of the part reports each SRAM's
arrival at SS and FF against 1.2's, the hold cells at its inputs, register
skew at SS and the offset of ``core_clk`` from ``cfg_clk`` at the exchange
registers (``make VARIANT=1g25_low_power sram-report``).

Enable budget
-------------

The gate's latch takes the enable while its clock is low, so an enable
path has the period less the gate's early clock at its own clock pin, the
latch's setup (about 99 ps at SS) and the 27 ps setup uncertainty, with
the path's own delays derated by 5%. In 1.3's lp-3 the gate's clock pin
saw the edge about 182 ps before the register mean, which leaves about
490 ps. In the part the gate stands behind a tap buffer beside its SRAM,
so its clock pin sees the edge one gate delay (about 36 ps at SS) before
the SRAM's, and the budget is somewhat larger. The enable is a registered
unit enable behind one multiplexer level, and the tree stage's setup floor
of 100 ps counts the gate's enable pin with the SRAM's inputs. The part's
first tree stage kept 150 to 355 ps of setup at SS on every SRAM input and
enable.

Clock slew limit
----------------

The part's constraints in both modes hold every clock path to 80 ps of
transition (``set_max_transition -clock_path 80 [all_clocks]``), a tenth of
the ``core_clk`` period. 1.2 reads up to 72.2 ps at SB0's clock pin at SS,
where its tap buffer drives a long wire into the 25 fF pin. In the part
the long wire ends at the gate's 5.75 fF clock pin and the gate drives a
short net into the SRAM, so no pin needs the estimate allowance that 1.3's
long gated taps had. On 1.3's lp-3 the nine SRAM pins' routed slew at SS
followed the tree stage's estimate as 23.5 ps + 0.33 x estimate, within
2 ps for all nine, so a cap of 150 ps of estimate would have kept such a
pin near 73 ps routed. The part has no such pin (review item V1), and the
cap is not used. The tree stage builds to its 60 ps aim and holds every
tree pin at SS, the gates' clock pins and the SRAM pins included, to the
limit. From global route on every tree pin is held to the limit with its
wires. The clock report measures every tree pin at SS and FF in both
modes, and ``make signoff`` fails on any pin over 80 ps.

``scan_en``
-----------

The part takes the grade's ``scan_en`` patch alone (review item K1), which
bounds ``scan_en`` by six ``core_clk`` cycles (three ``cfg_clk`` cycles,
with -end) in the view of the layout stages. That bound covers the test
enables of the nine gates, so 1.3's nine-pin patch is not applied; the two
edit the same lines. No sign-off mode times ``scan_en`` into an SE pin:
case analysis holds it at 0 in ``func`` and at 1 in ``shift``. The gates
are clocked before the registers, which lengthens the Liberty setup arc of
``scan_en`` (review item K4). The integration notes say that ``scan_en``
must be held at 0 in functional mode and give the arc against 1.2's.

Flow
----

- ``make grade-low-power`` writes the part's copy of the 1.1 sources to
  ``build/cfr_1g25_low_power/src`` (``eco/make_copy.py`` with the 1.1
  patches, then ``grade/patch/clocks.patch``, ``grade/patch/scan_en.patch``,
  ``low_power/patch/sram_gates.patch`` and
  ``grade_low_power/patch/clock_slew.patch``) and builds the part with
  ``VARIANT=1g25_low_power``. ``design.json`` carries 1.2's clocks.
- ``grade_low_power/settings.tcl`` takes 1.2's layout settings (M5, M7 and
  M8 straps at half pitch, port buffers at the pins, the timing ECO's 5 ps
  hold floor) and names the gate and its tap buffer for the tree stage.
  The tree stage's buffered gate taps and the slew cap run only where the
  settings ask for them, so 1.0 to 1.3 read none of it, and ``make
  signoff`` checks their hand-off files against their release records.
- The whole flow at 800 ps on 1.2's macro places, with the scan, clock
  gating, fanout and SLVT rules of 1.2.
- ``signoff/cfr_1g25_low_power.toml`` includes the specification's limits
  and the shared project settings, names its modes with its own constraint
  copies, and has ``[frozen]`` with 1.2's final DEF as start and
  ``keep = ["ports", "pins", "pin_order", "outline"]``. ``make signoff``
  adds the per-SRAM gating check, which fails on 1.2.

Risks
-----

- The first placement of the part reads 15 gcells over capacity by one
  track in the trial route (1.2: 2), in a column near x = 30 um, and a
  worse setup before repair (WNS -60.2 ps against -45.1 ps, both repaired
  to 0). Global route judges it.
- The gate puts each SRAM about a gate delay later than in
  1.2 for the same tap. Where no tap up the tree gives 24 ps of hold at
  100 ps of setup, the tap with the best hold is kept and hold repair adds
  cells at that SRAM's inputs, which the record reports.
- Several taps may share one trunk net, whose slew the estimate reads at up
  to 75 ps at the tree stage. If global route reads it over 80 ps, the
  tapped-net aim comes down in the next build.
