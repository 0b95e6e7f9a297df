Release 1.3: the low-power part, SRAM clocks gated
===================================================

Releases 1.0 to 1.2 stay as they are. Release 1.3 adds a third part of the
macro: the 1.1 function at 1.125 GHz (889 ps), in the 1.1 footprint, with
each SRAM's clock gated by its chip enable. It is meant to replace 1.1 on
the chip's 16 instances. This page is the part's plan: the measured power,
the estimate, the gate, the RTL change, the tap plan and clock slew limit,
and the flow. The review of this plan is in the Design review, section
Release 1.3.

Targets
-------

The limits of 1.0 (periods 889 and 1,778 ps, uncertainty, port budgets,
static drop 3%, top routing layer M7, the die-area goal), and two goals:
power at the bench workload at most 54.0 mW, and the high-clip figure at
most 0. Every other figure is 1.1's or better: 33,288 cycles a symbol, six
iterations, butterfly latency 11 cycles, the fanout rule, SLVT at most 35%,
hold at FF repaired in LVT or RVT alone. The part keeps 1.1's outline, pins,
pin order and macro places.

Where 1.1's power goes
----------------------

Measured on the sign-off run of 1.1's rebuilt layout (run record power-1:
``scripts/power_breakdown.py`` on that run's per-instance power and pin
activity in the bench workload, 162,117 cycles at 889 ps):

=========================================  =========  ======
Part of 1.1's 68.26 mW                     mW         Share
=========================================  =========  ======
Fixed macro power (limits, per instance)   24.00      35.2%
SRAM clock pins (1.345 pJ a transition)    27.23      39.9%
SRAM data, address and enable pins          0.35       0.5%
Leakage, SRAMs (1.16) and cells             1.22       1.8%
Clock network                               3.09       4.5%
The rest: registers, logic, their wires    12.36      18.1%
=========================================  =========  ======

Enabled cycles in the workload, the share of cycles with the chip enable
high, and what gating saves (clock-pin power times the disabled share):

==================  ============  ========  =========  ===========
SRAM                Enabled       Share     Clock pin  Saving (mW)
==================  ============  ========  =========  ===========
Bank 0 to 3         about         76%       4 x 3.03   2.87
                    123,700 each
Twiddle table       52,480        32.4%     3.03       2.05
Tone table          9,536         5.9%      3.03       2.85
Symbol buffer 0     5,120         3.2%      3.03       2.93
Symbol buffers 1-2  2,560 each    1.6%      2 x 3.03   5.96
All nine            566,848       38.9%     27.23      16.65
==================  ============  ========  =========  ===========

Estimate: 68.26 - 16.65 = 51.6 mW against the bound of 54.0 mW. The nine
gates take the place of the nine tap buffers, which draw 0.023 mW each in
1.1; a gate's clock pin costs 0.3 to 2.3 fJ an edge, so the gates change the
figure by a few microwatts. The bound alone does not prove every gate: a
twiddle gate that never closed would still pass (53.7 mW), and four open
bank gates would miss by 0.5 mW. The part's sign-off run is therefore also
checked SRAM by SRAM (``scripts/check_sram_gating.py``): the clock edges that
each SRAM sees in the workload must equal its enabled cycles within 0.5% of
the cycles.

The gate
--------

Each SRAM clock pin presents 25 fF; the macro allows 227 ps of transition.
The flow may not resize a clock gate, so the gate is chosen in the RTL.
``scripts/gate_choice.py`` interpolates the kit's LVT Liberty for the rising
clock-to-output arc into 25 fF (and 35 fF, for 10 fF of wire), at 20, 40 and
60 ps input transition:

===================  ==========  ==============================  ============================
Cell                 C in (fF)   SS delay / transition (ps),     FF delay / transition (ps),
                                 25 fF, 40 ps in (35 fF)         25 fF, 40 ps in (35 fF)
===================  ==========  ==============================  ============================
ICGx1 (existing)     2.1         143.6 / 290.6 (194.3 / 405.4)   66.7 / 133.2 (89.5 / 185.6)
ICGx4                2.1         58.5 / 77.8 (71.3 / 106.5)      30.8 / 36.9 (36.7 / 50.1)
ICGx6p67DC           5.8         38.7 / 47.8 (46.4 / 64.9)       20.1 / 22.7 (23.6 / 30.5)
ICGx8DC (chosen)     5.8         36.2 / 40.9 (42.7 / 55.0)       19.2 / 19.4 (22.2 / 26.0)
BUFx12f (1.1's tap)  2.3         34.6 / 32.2 (39.1 / 42.6)       19.9 / 17.5 (22.1 / 22.9)
===================  ==========  ==============================  ============================

ICGx8DC is within 1.6 ps of the tap buffer's delay at SS and 0.7 ps at FF,
and its transition stays under the 88 ps clock slew limit with 10 fF of
wire. ICGx1 breaks the macro's 227 ps limit; ICGx4 would put about 24 ps
of delay on each SRAM's clock at SS against 1.1. The gate puts 5.75 fF (SS)
to 6.80 fF (FF) on the tree net it taps, against the buffer's 2.3 fF. These
figures are lumped loads without wire resistance; on a long tap the wire
sets the slew (see Clock slew limit).

The RTL change
--------------

A patch on the 1.1 patches, applied to the part's copy of the sources
(``low_power/patch/sram_gates.patch``); the 1.0 RTL stays as it is. Each of
the three SRAM wrappers gets an input ``test_enable`` and a gate in front of
its macro::

    // Clock gate of the macro: an edge only in a cycle with the chip enable high, and every edge in shift.
    // A strong cell, chosen here since no later stage resizes a clock gate (ICGx1 cannot drive the 25 fF pin).
    logic clk_gated;

    ICGx8DC_ASAP7_75t_L u_clock_gate (
      .CLK  (clk),
      .ENA  (ce),
      .SE   (test_enable),
      .GCLK (clk_gated)
    );

    fakeram_256x128 u_macro (
      .clk     (clk_gated),
      .ce_in   (ce),
      ...

and ``cfr.sv`` connects ``scan_en`` to ``test_enable`` of all nine. The
enable is the chip enable itself, so no look-ahead register and no
assertion of equality is needed. The wrapper's existing assertion on
``we`` and ``addr`` stays on the ungated clock. Nothing else changes: no
port, cycle or latency. The testbench must pass unchanged with 33,288
cycles, six iterations and the high-clip figure at most 0.

Each SRAM enable is a registered unit enable behind one multiplexer level
(for the twiddle table, the choice between the register block and the
transform unit). The gate's latch takes the enable while the clock is low,
so the enable has the cycle less the gate's early clock (the gate's clock
pin sees the edge about 36 ps before its SRAM, which itself is clocked 50 to
145 ps before the registers at SS) and the latch's setup of about 99 ps. The chip enable reaches the macro's own pin in the same cycle, and
the tree stage already keeps every SRAM input, the chip enable included,
at 100 ps of setup or more; the part adds the gate's enable to that floor.
If placed timing shows an enable late,
it is computed a cycle ahead and registered beside the gate, with the same
cycles, and an assertion in the wrapper holds the two equal in every cycle.

What each SRAM sees
-------------------

- Enabled cycle (``ce`` high at the rising edge): a clock edge, as in 1.1.
- Idle cycle (``ce`` low): no edge. The clock pin stays low. The macro
  writes nothing, as in 1.1 where ``ce`` low blocked the write. Its read data
  holds the last word read, where 1.1's model went unknown after an idle
  edge. The bench runs two-state, so it does not prove that no logic uses
  read data after an idle cycle; no four-state run over the workload was
  made.
- Shift (``scan_en`` high): the gate is open, so every SRAM sees every edge,
  exactly as in 1.1. The SRAMs are not on the chains; their chip enables
  follow whatever the shifted registers hold, so shifting can write the
  tables, and the twiddle and tone tables must be loaded again after scan
  test, as in 1.1.
- Reset: the chip enables are registers with a synchronous reset, so before
  the first reset edge a gate may pass an edge with unknown enables, as
  1.1's SRAMs saw every edge. While ``core_rst_n`` is held the enables are
  low and the SRAMs see no edge. A reset of ``core_clk`` alone leaves the
  tables' contents as they were.

A mutant that only keeps a gate open changes power, not function. The
gate's enable is a connection of a kit cell, which the sign-off's mutant set
does not change, so the gating check above covers that fault.

Tap plan and clock arrival
--------------------------

1.0 and 1.1 take each SRAM's clock pin off ``core_clk`` before the tree is
built and hang it on the tree afterwards through a ``BUFx12f`` of its own
(the tap buffer), fed from a net higher up the tree to clock the SRAM early
for hold at its inputs. In the part the gate is that tap cell (review item
L2): before the tree, each SRAM gate's clock input comes off ``core_clk``
(the macro pin stays on the gate's output); after it, the gate's clock input
goes where the tap buffer would go, at the tap location, and no buffer is
added. SB0 keeps its best tap (no gate in series with a buffer).

1.1's arrivals at the SRAM clock pins, measured on its final layout with its
parasitics (project clock report):

===================  =======  =======  ==========================
SRAM                 SS (ps)  FF (ps)  Hold cells at its inputs
===================  =======  =======  ==========================
Bank 0               145.4    88.9     0
Bank 1               144.7    88.1     0
Bank 2               179.1    108.2    0
Bank 3               118.0    74.8     0
Symbol buffer 0      134.5    91.8     37
Symbol buffer 1      150.0    93.7     0
Symbol buffer 2      152.7    96.7     0
Tone table           122.8    80.2     24
Twiddle table        84.4     58.7     0
===================  =======  =======  ==========================

The registers' mean arrival in the same report is 229.0 ps at SS. The
part's tree is built anew on a new placement, so the level that 1.0's hold
search chose gives no fixed arrival, and a tree level is about 24 ps. The
part's tree stage therefore aims each gate at an arrival at that stage. For
each SRAM it tries the nets from the nearest leaf's driver up the tree, and
on each net the gate at the net's load nearest the SRAM and a quarter and
half of the way from there to the SRAM pin. A stub toward the SRAM loads
the tapped net and delays every register under it, so a place is kept only
while the net's other loads see at most 3 ps more than with the gate at
the load. Among the taps with input and enable setup of 100 ps or more,
the tapped net under 75 ps and the SRAM pin under 180 ps of estimated slew,
and input hold at FF at the ungated search's aim of 24 ps (or the best there
is), the one whose arrivals at SS and FF lie nearest the aims is kept.

The aims are 1.1's final arrivals moved by the gap between the estimate at
the tree stage and the routed arrival that each SRAM showed in the part's
first build, because that gap ran from -52 to +14 ps by tap. The aims and
1.1's figures are in ``low_power/sram_reference.txt`` (``make
low-power-reference``, then ``scripts/sram_reference.py calibrate``). The
part's check ``sram-arrival`` compares its final clock reports with 1.1's
and fails where an arrival is more than 5 ps away at SS or FF, or an SRAM
has more hold cells at its inputs. The run record low-power-1 gives what
three builds reached.

The gates are clocked before the registers, so ``scan_en``, which the
layout's view leaves free for hold repair, reaches their test enables about
85 ps late at the functional period. Both modes hold ``scan_en`` constant by
case analysis, so no mode times these paths. The part's functional
constraints bound them by the 5 ns shift cycle (a multicycle of six
``core_clk`` cycles, hold at its edge) in the branch that only the layout
stages take; the views, the hand-off constraints and sign-off do not see
it.

Clock slew limit
----------------

The part's constraints in both modes hold every clock path to 88 ps of
transition (``set_max_transition -clock_path 88 [all_clocks]``), a tenth of
the ``core_clk`` period (review item L4). 1.1 reads up to 84.9 ps at SB0's
clock pin at SS, which its tap buffer drives over a long wire, and the gate
in the buffer's place would read about 92.5 ps there. The gated SRAM nets
are therefore routed at double width and spacing, which halves their
resistance. The tree stage builds to its own 60 ps aim and fails if any
clock-tree pin is over the limit at SS, with the gated SRAM pins held to
the 250 ps aim of the estimate there; the global-route stage checks every
tree pin against the limit with its wires. The clock report measures every
tree pin, the gated SRAM nets included, at SS and FF in both modes against
the same limit, and ``make signoff`` fails on any pin over it. The hand-off
constraints carry the limit to your clock at the macro's pins.

Flow
----

- ``build/cfr_low_power`` from its own copy of the 1.1 sources
  (``eco/make_copy.py`` with the 1.1 patches, then
  ``low_power/patch/sram_gates.patch``, then
  ``low_power/patch/clock_slew.patch`` and ``low_power/patch/scan_en.patch``
  for the constraints), with 1.1's clocks.
- ``VARIANT=low_power`` names the folder, the constraints, the hand-off
  names and ``low_power/settings.tcl`` in ``FLOW_SETTINGS``. The tree
  stage's gate taps run only where the settings name the SRAM gate cell;
  1.0, 1.1 and 1.2 read none of it, so their hand-off files stay equal to
  their release records, which ``make signoff`` checks.
- The whole flow at 889 ps on 1.1's macro places and grid; scan, clock
  gating, fanout and SLVT rules as in 1.1; hold at FF with LVT or RVT.
- ``signoff/cfr_low_power.toml`` includes the specification's limits and
  the shared project settings, names its modes with its own constraint
  copies, and has ``[frozen]`` with 1.1's final DEF as start and
  ``keep = ["ports", "pins", "pin_order", "outline"]``.

Risks
-----

- The gate puts 5.75 fF on its tap net instead of 2.3 fF; the tap net's
  other loads see a little more delay and slew.
- Estimated wires at the tree stage against extracted ones at the end: the
  5 ps arrival window may not hold after routing; the final clock report
  decides.
