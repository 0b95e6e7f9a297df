route-2: the tightest routing spot east of SB1
==============================================

``route-1`` found one gcell edge just east of SB1's pin face (x 31 to 35 um,
y 76 to 86 um) that was exactly full at every reserve tried. The placement
stage routes the placed design globally with 30% of every layer held back,
twice the reserve of the global-route stage, and writes the gcells over
capacity to ``reports/place_congestion.rpt``. That trial route, on the build
of commit 7d0a324 (the signed-off flow) and on that of commit 539aeb3, is
read here, with the nets on the full edges, the cell density beside them and
the routed picture of the spot.

=================================  ===================  ===================
Figure                             Commit 7d0a324       Commit 539aeb3
=================================  ===================  ===================
Trial route, gcells over or full   7 (6 over by one)    1 (full, none over)
Global route, edges over or full   0                    0
Detailed route, violations left    0                    0
=================================  ===================  ===================

Every listed gcell is congested vertically, in a column between x 30.8 and
37 um at y 76 to 80 um, just north of SB1's top edge (y 86.2 um) and south
of the 17.5 um gap between SB0 and SB1. The 25 nets on the full edge of the
later build are::

   16  write data from ingest to the buffer switch (4 to 5 loads each)
    6  read data from SB0 (rd_out) to the buffer switch read multiplexers
    2  write-back data from the peak pass to the buffer switch
    1  the scan enable of the buffer switch and peak-pass flip-flops

Ingest sits in the west strip, and its write data comes through the gap
between SB0 and SB1 and turns north and south along the column to the three
write multiplexers of the buffer switch, which fill the channel from y 50 to
120 um. SB0's read data leaves its lowest pins and runs south to the read
multiplexers. The demand is vertical, so the stream wires on M6 (horizontal)
do not add to it. The gap between SB0 and SB1 is wider than the 10 um under
which the floorplan puts a soft blockage, so none lies here. Cells take 10%
of the 2 um column at the pin face and 29% of the next, against 55 to 66% in
the channel further east, so cell density is not the cause either.

Nothing was changed. At the reserve that the flow uses (15% on M2 to M5,
10% on M6 and M7) no gcell edge is full, and the detailed router leaves no
violation. The one full edge of the trial route holds 25 tracks of 25 with a
30% reserve, so with the flow's reserve it is about 82% used. Moving the
buffer switch or the ingest strip would change the floorplan that the
outline was frozen with, for a spot that routes clean. The trial count fell
from 7 to 1 because the port buffers now take part in global placement,
which places the ingest logic differently. One placement seed was run.
