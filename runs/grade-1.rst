grade-1: the 1.25 GHz grade
===========================

The grade was built six times in ``build/cfr_1g25`` (one trial in a folder of
its own), each from synthesis, at 8 threads. Each run below changed one
thing for a cause read from the one before. Figures are the flow's own at SS
(setup) and FF (hold), except the sign-off rows.

=========  ===================================  =======  =======  ========  ==========  ======
Run        Change                               Setup    Hold     Overflow  SLVT        Cells
=========  ===================================  =======  =======  ========  ==========  ======
place-g1   1.1 floorplan and flow at 800 ps     -22.4    +1.1     0         8.5%        56,991
place-g2   no setup from ``scan_en`` in the     +20.1    +1.9     0         0%          54,448
           layout's view (false path)
grade-3    multicycle to the shift cycle,       stopped  -433.6   0         0%          n/a
           hold in launch cycles
grade-4    multicycle with ``-end``; M7 and     +22.3    +6.5     0         0%          55,158
           M8 at half pitch
trial-1    M5 at half pitch, port buffers at    +16.7    -1.0     0         0%          55,114
           their pins
grade-5    trial-1 with a 5 ps hold floor in    +16.7    +6.1     0         0%          55,140
           the timing ECO
=========  ===================================  =======  =======  ========  ==========  ======

=========  ===========================================  =======  ======  ========  ==============
Sign-off   Verdict                                      Setup    Hold    Power     Static drop
=========  ===========================================  =======  ======  ========  ==============
place-g2   FAIL, only ``record`` (no row yet), 29 pass  +24.8    +0.5    76.31 mW  1.71% / 1.60%
grade-4    PASS, 29 checks                              +26.2    +7.2    76.18 mW  1.10% / 1.40%
grade-5    PASS, 29 checks                              +19.3    +7.3    76.20 mW  0.60% / 0.60%
=========  ===========================================  =======  ======  ========  ==============

Static drop is VDD / VSS. Cells exclude taps and fill.

First placement on 1.1's floorplan
----------------------------------

place-g1 ran the 1.0 flow unchanged at 800 ps, but for the scan-stitching
check, which stopped the first attempt: the timing-driven global placement
took out the port buffers of seven ``s_axil_wdata`` inputs, and the second
buffering after stitching added 15 buffers where the check expected one for
each of the eight chains. The check now counts the scan-input buffers alone.

Before repair, the worst paths (-89.5 ps) ran inside the twiddle
multiplier of lane 2, register to register. After repair the worst paths
were ``scan_en`` into the flip-flops' scan enables, and placement spent 8.5%
of its cells in SLVT on them. Global route stopped at -22.4 ps on
``scan_en`` into the enable of the transform unit's clock gate:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_transform.u_clock_gate.u_cell      -22.41   slack (VIOLATED)
   Endpoint: u_peak.u_clock_gate.u_cell           -13.02   slack (VIOLATED)
   u_peak.u_scaler.g_quotient[5].bits_q[2] -> u_peak.u_scaler.scaled_re_q[17]   -7.24

These paths exist only in the layout's own view, which leaves ``scan_en``
free so that shift paths get hold repair: the functional mode holds it at 0
and the shift mode at 1. place-g2 took setup from ``scan_en`` out of that
view. Placement then closed in LVT alone (worst functional path +38.8 ps in
the scaler, ideal clocks), the SRAM reads had at least 305 ps and the writes
223 ps, and the only gcells over capacity in the trial route (four, by one
track) lay just east of SB1, where 1.0 has its tightest spot. The macros
stayed where they are (Release 1.2: the 1.25 GHz grade, Floorplan decision).

The sign-off of place-g2 passed every check but ``record``, with hold at
+0.5 ps. The plan's review then found that the timing views are written
with ``scan_en`` free as well, so the false path had taken the two ``scan_en``
setup arcs out of the Liberty models (198 setup arcs against 1.1's 200).

Multicycle instead of a false path
----------------------------------

grade-3 bounded ``scan_en`` setup by the 5 ns shift cycle instead (six
``core_clk`` or three ``cfg_clk`` cycles), in a branch that only the layout
stages take, so that the views keep every arc. The hold multicycle counted
in cycles of the launching clock, which for ``cfg_clk`` endpoints moved the
hold check forward by a whole ``cfg_clk`` period (-1,487.9 ps after the
tree). The ECO stage stopped when the repair tried to buffer the enable of a
dont_touch flip-flop. grade-4 names ``-end``, and hold came back to +8.5 ps
after the tree.

Static drop and the timing models
---------------------------------

place-g2 dropped 1.71% on VDD with 1.1's grid. The map had its worst tiles
around the banks, and a hand estimate of each layer's share pointed at the M7
straps (21.6 um apart, each feeding a 21.6 um square) and the M6 straps fed
from them. grade-4 halved the M7 and M8 pitch: VDD fell to 1.10% and VSS to
1.40%. Both worst points then sat on the same two clock buffers at
(108.9, 50.2), at the east end of rows that stop at bank 3's halo. The
nearest M5 strap stood 4.2 um west, and the strap inside the halo meets no
rail, so the row ends hang on 18 nm rails:

.. code-block:: text

   clkbuf_4_6__f_core_clk   VSS  M1  108.864  50.22  0.009831
   clkbuf_sram_35460        VSS  M1  108.864  50.22  0.009831

grade-4 also failed the Liberty check at SS by 0.01 ps: the model allowed
``s_axil_awaddr[4]`` setup 2.01 ps later than the flat layout. The port
buffers of the AXI4-Lite inputs stood 83 to 92 um from their pins (62 um in
1.0, where the same arc was off by 0.95 ps), and the model stands in for
that port net with a lumped pin load.

trial-1 put the M5 straps at half pitch and each port buffer beside its pin
after global placement. Global route came out at +13.5 ps with no overflow,
but the finish read hold at -1.0 ps after the timing ECO had read +1.1 ps and
changed nothing. grade-5 makes the ECO treat hold under 5 ps as failing,
which padded 34 endpoints (26 buffers, 9 resized cells) to +6.1 ps.

grade-5 signed off with 0.60% on both rails, the worst points now on the
SRAMs' own pins, and the Liberty models within 0.53 ps of the layout at SS
and 0.34 ps at FF.

grade-5 in full
---------------

``signoff run signoff/cfr_1g25.toml --record``: "SIGNOFF PASS cfr_1g25: 29
passed; not applicable: antenna, rebuilt, levels, faults, record". The
frozen check found 0 changes of ports, pins, pin order and outline against
the 1.1 final DEF. ``make VARIANT=1g25 equiv`` on the final netlist: PASS.
``make VARIANT=1g25 checks``: every check PASS.

=============================  =========================================
Item                           grade-5
=============================  =========================================
Setup, SS (sign-off)           +19.3 ps
Hold, FF (sign-off)            +7.3 ps
Power at the workload          76.20 mW (58.54 in the SRAMs, 3.53 in the
                               clock network, 1.23 leakage)
Static drop                    0.60% VDD, 0.60% VSS
SLVT                           0% of 55,140 cells
Register fanout                32 endpoints at most
Clock slew, every tree pin     72.2 ps SS, 63.0 ps FF, at SB0's clock pin;
                               44.3 ps at the flip-flops, SS
Liberty against the layout     0.53 ps SS, 0.34 ps FF (limit 2.0)
Scan chains                    1,294 or 1,295 on ``core_clk``, 250 on
                               ``cfg_clk``, each shifting its pattern
DRC markers not judged         57,505 in 15 rules that stock blocks break
                               (68 of 340 windows; 1.1: 30,359 in 14)
=============================  =========================================

Not run or not met
------------------

- The DRC windows of grade-5 hold 57,505 markers in rules that the kit's own
  cells break and that sign-off does not judge, against 30,359 for 1.1. Most
  of the growth is in the via enclosure rules V7.M8.AUX.2 (15,881 against
  3,248) and V4.M5.AUX.2 (15,340 against 8,225), which follow the grade's
  denser grid and its twice as many vias. GATE.S.1 (11) is the fifteenth
  rule; 1.0 has 22 of it.

- One placement seed.
- The sign-off command judges clock-pin slew at TT at the flip-flops (32 ps
  at most). The project's clock report measures every tree pin at SS and FF
  in both modes but has no limit in the constraints to judge them by; the
  SRAM clock pins read up to 72.2 ps at SS (1.0: 84.9 ps at SB0).
- The 1.1 flow with ``scan_en`` timed at 800 ps was not carried to routing
  (place-g1 stopped at global route).
