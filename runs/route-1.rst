route-1: first clock tree, routing and GDS
==========================================

The placed design went through the clock tree, global and detailed routing,
fill and the GDS merge with ``make finish gds views``, in 1 min 17 s from
synthesis on eight threads. Three problems of the stock tree and repair were
found on the way and fixed in ``flow/cts.tcl``.

- The nine SRAM clock pins landed on a tree of their own, about 50 ps after
  the far registers. They are now taken off ``core_clk`` before the tree and
  hung on the register tree afterwards, each behind a BUFx12f next to its
  pin, so an SRAM sees its clock about 10 ps after its registers.
- ``cfg_clk`` drives a tree of 234 registers against 9,000 on ``core_clk``,
  so it arrived about 105 ps early. Delay buffers behind the ``cfg_clk`` port
  bring the exchange registers of the two clocks to within 5 ps.
- The electrical check failed on 85 ports that met logic with no buffer, and
  then on five scan outputs whose last flop also drives functional logic. The
  clock tree stage now buffers every port.

==================  ==========  ======  =======  ========================
Stage               Setup (ps)  TNS     Hold     Other
==================  ==========  ======  =======  ========================
after placement     0           0       -13.4    7 gcells over in a trial
after the tree      +22.6       0       +8.0     skew 17.3 ps on core_clk
global route        +20.1       0       +8.2     no edge over capacity
detailed route                                   4,654 to 0 violations
final, extracted    +22.6       0       +7.3     0 DRC, nothing on M8, M9
==================  ==========  ======  =======  ========================

Hold repair added about 4,300 buffers, and the cell area grew 5.3% from
placement. Global routing keeps 15% of M2 to M5 and 10% of M6 and M7 for the
detailed router, since reserves of 20 to 30% left edges over capacity east of
the symbol-buffer column. The tightest spot lies just east of the pin face of
SB1 (x 31 to 35 um, y 76 to 86 um), where one edge is exactly full at every
reserve tried. Widening that channel is the first move if routing tightens.
