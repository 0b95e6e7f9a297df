Integrating the CFR engine
==========================

The engine is delivered as a hard macro for each of the 16 transmit chains.
``make handoff`` writes the views into ``build/cfr/handoff``:

===================  ==========================================================
File                 Content
===================  ==========================================================
``cfr.gds``          layout, with the SRAMs as black boxes of the platform
``cfr.lef``          abstract: outline, pins, obstructions
``cfr_ss.lib``       timing model at SS, 0.63 V, 100 C
``cfr_ff.lib``       timing model at FF, for hold
``cfr.v``            final netlist, with the scan chains
``cfr.spef``         parasitics of the final layout
``func.sdc``         constraints of the functional mode
``shift.sdc``        constraints of scan shift
``pin_order.txt``    edge, layer and order of every pin
===================  ==========================================================

Each timing model is written in a session that holds its corner alone, from
constraints without the driving cells of the ports, so that the chip's own
drivers are timed once.

Placement
---------

The macro is 161.9 x 190.1 um. Place it with the west edge toward the data
spine: both streams use the west edge, on M4 and M6, input stream in the
north half and output stream in the south half, each in bit order. Clocks,
resets, AXI4-Lite, the interrupt and scan use the north edge on M5 and M7.
Signals inside the macro use M2 to M7, so the chip can route over it on M8
and M9 only where the supply mesh leaves room.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two in the chip's clock unit,
with every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``. Paths
between the two clocks inside the macro have no synchronizers. The macro's
constraints allow 10 ps between the arrivals of the two clocks at its pins,
and add that to the uncertainty of every path between them. The chip's clock
plan must hold the two pins of every instance within 10 ps of each other,
and the chip's timing must check it at all 16 instances.

The clock tree inside the macro has about 230 ps of insertion delay at SS
on both clocks. The Liberty models carry it in their arcs.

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
arrival at its registers:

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

Every port has a buffer inside the macro, and every port register is ungated.

Power
-----

VDD and VSS reach the macro on its M9 mesh, which is also its supply pins.
At the workload of the bench the macro draws about 68.6 mW, of which
52.7 mW is in the SRAMs, and its own static drop is 1.50% with the sign-off
command's feed points. The specification allows 3% per rail. The chip's grid
and the macro share that limit, because their drops add, so the chip's
share up to the macro's pins is about 1.5%.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on
``core_clk`` of about 1,280 flip-flops each and one on ``cfg_clk`` of 234.
``scan_en`` selects shift in every flip-flop and opens every clock gate.
Shift runs at 200 MHz on both clocks.

Estimates
---------

The SRAM views are typical only. Timing into and out of the SRAMs carries a
10% derate, and every slack, the power and the drop rest on those views.
