low-power-1: the low-power part, from the first tree to sign-off
================================================================

The part was built with ``make low-power`` (``VARIANT=low_power``, eight
threads) from its copy of the 1.1 sources with ``low_power/patch``, on 1.1's
floorplan and macro places. Synthesis and placement came out the same in
every run below (48,319 cells synthesized); the runs differ in the tree
stage, where each SRAM's gate is hung on the tree, and in what followed
from it. Times are in ps.

========  ===================================================  =========  ======  =====  ==========================
Run       Change                                               Stage      Setup   Hold   Result
========  ===================================================  =========  ======  =====  ==========================
tree-1    gate at up to the SRAM pin on any level              tree       -84.5   +8.2   stopped: 9 tree pins over
                                                                                         88 ps, scan_en late at the
                                                                                         gates
tree-2    scan_en multicycle; places up to half way; taps      global rt  +17.2   +2.5   exchange registers 48.6 ps
          aimed after the cfg_clk trim                                                   apart; SB0, tone hold -20
tree-3    taps aimed before the trim; double-width gated       global rt  +12.2   -15.6  tone 118, twiddle 86 hold
          nets; places only on the two lowest levels                                     buffers
lp-1      tapped net to 75 ps, SRAM pin to 250 ps estimated    sign-off   +23.9   +6.5   SB0 pin 94.4 ps, over 88
lp-2      aims moved by lp-1's gaps; hold aim 24 ps; SRAM      GDS        n/a     n/a    slew 77.9 ps; hold cells
          pin to 180 ps estimated                                                        at B0, B1; arrivals -22 to
                                                                                         +48 ps off 1.1
lp-3      places on every level while the tapped net's         sign-off   +22.7   +7.9   SIGNOFF PASS; no hold
          other loads see at most 3 ps more                                              cells; arrivals -44 to
                                                                                         +46 ps off 1.1
========  ===================================================  =========  ======  =====  ==========================

Setup and hold are the tree stage's estimate for tree-1, the global-route
stage's for tree-2 and tree-3, and sign-off's (extracted, SS and FF) for
lp-1 and lp-3. lp-2 was judged on its clock report alone.

What each run showed
--------------------

tree-1 let the search put each gate anywhere from the tapped net's nearest
load to the SRAM pin. The stub that this left on a trunk net loaded it: the
tree stage's own check stopped the stage with 9 tree pins over the 88 ps
limit (126.7 ps at SB0's gate clock pin), and register skew rose to 44.9 ps.
The setup report showed ``scan_en`` reaching the bank 3 gate's test enable
84.5 ps late: the layout's view leaves ``scan_en`` free, and the early gate
with its 99 ps setup leaves no room after the 445 ps port budget.
``low_power/patch/scan_en.patch`` bounds those nine paths by the shift cycle
in the layout's view alone (design review S4).

tree-2 hung the gates after the cfg_clk trim, as 1.0 hangs its tap buffers.
The gates' stubs then delayed the core_clk tree under the trim: the exchange
registers ended 48.6 ps apart at SS (core_clk mean 267.3, cfg_clk 226.2).
From tree-3 on, the gated taps are aimed before the trim, and the exchange
registers stay within 18 ps. tree-3 kept the gate at the load above the
lowest two levels, and a 60 ps cap on the tapped net then barred every
early tap of the tone table and the twiddle table: they took late taps (hold
-19.9 and -6.7 ps) and the tree stage's repair put 118 and 86 hold buffers
before them.

lp-1 raised the caps to 75 ps on the tapped net and 250 ps of estimated
slew at the SRAM pin, since the estimate reads over twice the routed slew on
long taps (1.0's SB0: 194 ps at the tree stage, 85 ps routed). It went to
sign-off: 29 checks passed and ``record`` had no rows yet; 50.42 mW, setup
+23.9 ps at SS, hold +6.5 ps at FF. The project's clock report failed:

.. code-block:: text

   report_clocks: core_clk slew on 10012 tree pins, worst 94.4 ps at u_symbol_buffer_0.u_macro/clk; ...; limit 88 ps
   report_clocks: FAIL 1 pins of the core_clk tree have a slew over 88 ps

The gate drives SB0's long tap as 1.1's buffer did (design review S1), and
double width did not bring it under 88 ps. Its arrivals were 6.4 to 46.4 ps
later than 1.1's, and against each SRAM's tree-stage estimate the routed
arrival moved by -52.2 ps (SB0) to +13.7 ps (bank 0).

lp-2 moved each aim by that SRAM's lp-1 gap (``scripts/sram_reference.py
calibrate``), held input hold to the ungated search's aim of 24 ps, and
capped the SRAM pin at 180 ps of estimated slew. SB0's pin came to 77.9 ps
and the clock report passed, but SB0 and the tone table now had to take
late taps under the cap (+42.2 and +48.2 ps against 1.1), and banks 0 and
1 had 6 and 2 hold cells at their inputs (1.1: none).

lp-3 lets the gate sit a quarter or half of the way to the SRAM on every
level, as long as the tapped net's other loads see at most 3 ps more than
with the gate at the load. The early taps of SB0 and the tone table came
within the slew caps, and no SRAM input needed a hold cell. The search
keeps hold at the aim before the arrival, so SB0 and the tone table took
taps earlier than 1.1's, and the twiddle table one later.

lp-3 against 1.1
----------------

``make VARIANT=low_power sram-arrival`` on lp-3 (arrival in ps at the SRAM
clock pin, 1.1 in brackets, and hold cells at the SRAM's inputs):

.. code-block:: text

   u_bank_0.u_macro             156.8 ( 145.4) +11.4    91.8 (  88.9)  +2.9      0 (    0)
   u_bank_1.u_macro             158.5 ( 144.7) +13.8    93.1 (  88.1)  +5.0      0 (    0)
   u_bank_2.u_macro             169.9 ( 179.1)  -9.2   105.9 ( 108.2)  -2.3      0 (    0)
   u_bank_3.u_macro             127.7 ( 118.0)  +9.7    80.9 (  74.8)  +6.1      0 (    0)
   u_symbol_buffer_0.u_macro     90.7 ( 134.5) -43.8    60.1 (  91.8) -31.7      0 (   37)
   u_symbol_buffer_1.u_macro    170.0 ( 150.0) +20.0   104.8 (  93.7) +11.1      0 (    0)
   u_symbol_buffer_2.u_macro    166.5 ( 152.7) +13.8   101.3 (  96.7)  +4.6      0 (    0)
   u_tone_table.u_macro          92.3 ( 122.8) -30.5    61.6 (  80.2) -18.6      0 (   24)
   u_twiddle_table.u_macro      130.6 (  84.4) +46.2    83.9 (  58.7) +25.2      0 (    0)

The 5 ps window is missed on every SRAM at SS and on five at FF, in all
three builds that went to the end. The cause lies in the taps: a tree level
is about 24 ps and a place along the tapped net about 5 to 10 ps, the
estimate at the tree stage moved by -52 to +14 ps to the routed arrival
depending on the tap, and where 1.1's geometry would give 1.1's arrival
(SB0, the tone table) the gate drives a wire over the 88 ps limit. The
registers' own mean arrival moved too (236.8 ps at SS against 229.0 in
1.1). The hold-cell count, which the window was to protect, is met: no SRAM
has more hold cells than in 1.1, and none has any.

The clock slew check seen failing
---------------------------------

Besides tree-1 and lp-1 above, the project's clock report was run on 1.0's
tree-stage database (``build/cfr/6_cts.odb``, estimated wires) with the
part's functional constraints, a tree that breaks the limit:

.. code-block:: text

   report_clocks: core_clk slew on 9915 tree pins, worst 194.4 ps at u_symbol_buffer_0.u_macro/clk; ...; limit 88 ps
   report_clocks: FAIL 3 pins of the core_clk tree have a slew over 88 ps

The 1.0 tree stage rebuilt with the changed tree script in a scratch folder
gave a database byte-identical to 1.0's (sha256 d20ed25e...), so the gated
taps leave 1.0 as it was.

Register skew at SS
-------------------

The part's core_clk register skew at SS is 35.1 ps in the clock report of
the release build, against 19.7 ps in 1.1 and 18.8 ps in 1.2, whose tree
was rebuilt without gates. The cause lies in the tap search of the tree
stage. Four of the nine gates were hung on the one tree net
``clknet_leaf_1_core_clk``, which feeds a third of the registers, and the
gates' own clock pins delay every register under the nets they tap.

.. code-block:: text

   Group                        Clock       Pins      Min     Mean      Max     Skew
   all registers                core_clk    9063    224.8    236.8    259.9     35.1

The earliest register is ``u_peak.u_scaler.lane_q[6][0]`` under the
``u_peak`` clock gate, at 224.8 ps (1.1: 224.1 ps). The latest are
``u_ingest.beat[*]`` and ``u_ingest.dropping`` near (53, 108) um, at
259.9 ps (1.1: 233.8 to 234.0 ps). Their clock passes ``clkbuf_0``,
``clkbuf_leaf_0``, ``clkbuf_leaf_1``, ``clkbuf_3_1_0`` (BUFx4),
``clkbuf_4_2_0``, ``clkbuf_5_3__f`` and ``clkbuf_leaf_49`` (BUFx4). The
gates of bank 0, bank 1 and symbol buffers 1 and 2 all tap the output of
``clkbuf_leaf_1``, 3 levels above their own leaf, and bank 2's taps the
output of ``clkbuf_1_1_0``. The registers of the final layout, grouped by
the branch below the tree's second level, read as follows at SS (ps, with
the same registers in 1.1):

==================  =====  =========  =====  ============  =====  ============
Branch              Gates  Registers  1.3    1.3 range     1.1    1.1 range
==================  =====  =========  =====  ============  =====  ============
``clkbuf_leaf_1``   4      3139       246.0  240.7-259.9   231.3  224.3-240.5
``clkbuf_1_1_0``    1      101        252.2  250.4-253.9   236.2  232.4-240.0
``clkbuf_1_0_0``    0      885        233.6  230.4-238.8   234.1  231.3-238.0
``u_peak`` gate     0      2309       229.0  224.8-234.9   225.0  220.7-229.4
``u_transform``     0      2626       233.2  230.5-237.6   227.9  223.4-231.7
==================  =====  =========  =====  ============  =====  ============

The gates of symbol buffer 0 and the tone table tap ``clknet_0_core_clk``,
and those of bank 3 and the twiddle table ``clknet_leaf_0_core_clk``. These
two nets lie above every register, so their gates move the mean (236.8 ps
against 229.0 ps) and hardly the skew.

The tree stage was run again from the part's ``5_place.odb`` in a scratch
folder with 4 threads, printing the register latencies at each step, and
its database came out byte-identical to the release's (sha256
``32061e38...``). Estimated wires, SS:

=================================================  =====  ===========
Tree stage                                         Skew   Latency
=================================================  =====  ===========
1.0, tap buffers beside the leaves                 16.0   229.9-245.9
1.0, repaired                                      20.4   235.4-255.9
part, tree built, no gate on the tree              11.8   223.1-234.8
part, gates hung beside the leaves                 26.6   223.1-249.7
part, taps aimed                                   36.1   240.1-276.2
part, cfg_clk trimmed and repaired                 36.1   239.3-275.5
part, repaired, gates taken off again              12.6   222.4-235.1
=================================================  =====  ===========

The tree built on the part's placement has less skew than 1.0's, and the
cfg_clk delay chain (36.1 to 36.0 ps), repair (36.0 to 36.1 ps) and routing
(36.1 ps estimated, 35.1 ps extracted) leave the skew as the taps set it.
The double-width rule is not on the tree. It goes on the nine gate-to-SRAM
nets only, and the tapped nets carry the tree builder's ``CTS_NDR_0`` as in
1.1.

With each gate alone on the repaired tree at its kept place, the tapped
net's other loads see the following against the same gate at its nearest
load (which the search compared with) and against no gate at all:

==================  =================  ====  =========  ========  ==========
Gate                Tapped net         Stub  Vs. load   Vs. none  Registers
==================  =================  ====  =========  ========  ==========
bank 0              ``clknet_leaf_1``  2.4   -0.1       +3.0      +3.6
bank 1              ``clknet_leaf_1``  1.6   +0.1       +3.1      +3.9
bank 2              ``clknet_1_1_0``   1.3   -0.2       +9.7      +11.3
bank 3              ``clknet_leaf_0``  3.0   -0.4       +6.4      +3.2
symbol buffer 0     ``clknet_0``       27.8  +1.7       +5.4      +7.1
symbol buffer 1     ``clknet_leaf_1``  14.5  +1.5       +6.7      +5.0
symbol buffer 2     ``clknet_leaf_1``  11.8  +1.1       +5.3      +4.0
tone table          ``clknet_0``       25.0  -1.6       +3.7      +4.6
twiddle table       ``clknet_leaf_0``  1.3   +0.1       +3.6      +3.7
==================  =================  ====  =========  ========  ==========

The stub is in um, the rest in ps, and the last column is the mean latency
of the registers under the tapped net against no gate. Added in the order
of the search, the gates take the skew from 12.6 ps to 16.3, 21.2, 21.3,
27.5, 27.6, 29.8, 35.2, 35.2 and 36.1 ps. Taking any one of the four gates
off ``clknet_leaf_1`` again gives 28.5 to 32.8 ps.

The 3 ps limit missed this for three reasons. Its reference is the gate
already on the net at the nearest load, so the gate's own clock pin is
never counted. That pin is 5.75 fF at SS, 2.5 times the 2.26 fF input of
the BUFx12f that taps 1.1's SRAMs, and costs 3.0 to 9.7 ps on its own.
Each gate is also judged alone, with the gates aimed before it already in
the reference, so the four on ``clknet_leaf_1`` add up unseen. Last, the
limit reads arrival on the tapped net and not skew. A delay on the two nets
above every register is harmless, while the same delay on a net above a
third of them is skew.

For a new part, the tree stage should take every gate off the tree before
the search and keep the register skew at SS there as the reference. Each
tap is then judged by the register skew with the gates aimed so far,
instead of the tapped net's arrival against the gate at its load. This was
tried in a scratch copy of the tree stage and is not enough alone. With a
skew budget of 3, 6 or 8 ps over the reference the search kept the skew
under 20 ps (13.7, 17.7 and 19.7 ps), but it moved the gates to the nets
near the root and then stopped at symbol buffer 0, 1 or 2, where no tap met
both the skew budget and the 75 ps slew aim of the tapped net. Nine
5.75 fF pins do not fit on the trunk within both limits.
The fix therefore also needs each gate to be driven from a BUFx12f placed
at the tapped net's nearest load, as 1.1's tap buffers are, with the gate
left beside its SRAM. The trunk then sees 1.1's load. In 1.0, raising the
tap buffers, four of them onto one net, took the skew from 16.0 to
20.2 ps. The buffer adds one stage to each SRAM's
arrival, which the search can make up one level higher. This second part
was not tried, and none of these changes went past the tree stage.
