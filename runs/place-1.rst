place-1: first placement of the whole RTL
=========================================

The netlist of ``synth-1`` (47,572 standard cells) was taken through the
floorplan, the power grid, the scan swap and stitch, global placement and
placement with repair, by ``make place``. The outline came from the netlist's
cell area and the macros at 53% utilization.

=============================  =========================================
Figure                         Value
=============================  =========================================
Core                           157.14 x 185.76 um, aspect 1.18
Utilization                    52.9% at the floorplan, 56.3% placed
Placed cells                   48,929 and 5,414 taps, no SLVT
Setup at SS, global placement  WNS -72.1 ps, TNS -1,217 ps
Setup at SS, placed            WNS 0, worst slack +23.9 ps
Hold at FF, before the tree    -13.4 ps
Congestion                     top 1% of bins at 1.06 of the target
Scan chains                    seven of 1,259 to 1,260 flops, one of 234
=============================  =========================================

Slack is with ideal clocks, scan flip-flops, clock gates, the 5% derates and
the uncertainty, and paths through the SRAMs rest on their typical-only views,
so every figure is an estimate.

The placed count is nearest the planned 50,000 at four lanes, so ``LANES``
stays at 4. The repair of the router mixes every Vt it is given, which gave
20 to 33% SLVT on a trial netlist. Placement therefore repairs with LVT cells
alone and swaps to SLVT only the cells of paths that still fail, and fails
above 35%. No path needed SLVT here.
