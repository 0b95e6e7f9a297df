spares-1: the spare-cell part, from the first field to sign-off
===============================================================

The part was built with ``make spares`` (``VARIANT=1g25_low_power_spares``,
eight threads) from its copy of the 1.1 sources with the patches of 1.4, on
1.4's floorplan, settings, tree and tap plan. Synthesis gives the same
51,074 cells as 1.4. The runs differ only in how ``flow/spare_field.tcl``
places the field. Times are in ps.

=====  ============================================  ==========  ======  =====  ================================
Run    Field                                         Stage       Setup   Hold   Result
=====  ============================================  ==========  ======  =====  ================================
sp-1   grid points on a macro moved 0.5 um off it,   global rt.  +16.0   -4.7   stopped: 1 gcell edge over
       strip points from the ends, 81 groups                                    capacity by 1 track, east of SB1
sp-2   a pin face pushes a moved point 3 um further  tree        +22.4   +8.4   stopped: register skew 26.5 ps
       out, strip points half a spacing in, fill                                over the 25 ps bound
       groups, 84 groups
sp-3   grid and strip points with no placed cell     sign-off    +25.1   +7.1   all checks pass but record (no
       within 14 um left out, fill measured to                                  rows yet); 56.24 mW
       placed cells, 82 groups
sp-4   sp-3 with the tie nets renamed                sign-off    +25.1   +7.1   SIGNOFF PASS, the figures below
=====  ============================================  ==========  ======  =====  ================================

Setup and hold are global route's estimate for sp-1, the tree stage's for
sp-2 and sign-off's (extracted, SS and FF) for sp-3 and sp-4.

What each run showed
--------------------

sp-1 dropped the grid points that fell on a macro at first, which left the
rows along SB0, SB1 and the tone table over 13 um from any point and added
16 fill groups there. Moving such a point to the macro's nearest open edge
gave 49 grid groups and no fill. Global route then read one edge over its
capacity, at (34.2, 81.5) um, 2.5 um from the group that had moved to the
east face of SB1, where SB1's pins come out:

::

    violation type: Vertical congestion
    comment: capacity:30 usage:31 congestion:1
    bbox = (34.2000, 81.5100) - (34.7700, 82.0800) on Layer -

sp-2 moves a point 3 um beyond the halo where that face holds the SRAM's
pins, and spreads each strip's points evenly, half a spacing in from its
ends. The tree stage then stopped on 1.4's skew bound:

::

    Error: core_clk register skew 26.5 ps at ss, over the limit of 25.0 ps

A scratch tree stage without the bound (``build/sp-scratch``, not kept)
showed the cause. The latest sinks were spare flip-flops and the functional
registers on their leaves: ``spare_g044_ff`` and ``spare_g004_ff`` on the
leaf of the butterfly row's token registers, and ``spare_g023_ff`` and
``spare_g024_ff`` at the empty north end of the west strip, on the leaf of
the ingest registers 15 to 30 um away. Points with no register near them
pulled whole leaves long.

sp-3 leaves out a grid or strip point with no placed cell of the first
global placement within 14 um, since a group there covers nothing, and
measures the fill against the placed cells instead of every row. Two grid
points in the empty south corners were left out. The tree stage's register
skew was 23.8 ps (1.4: 17.9 ps), global route had no edge over capacity, and
the whole flow ran to the hand-off files in about a minute. Sign-off passed
every check but the record, which had no rows for the configuration yet.
The reading of the final netlist in equivalence, gate simulation, power and
the other netlist checks had first stopped on the tie nets, which bore the
names of their tie cells:

::

    ERROR: Cannot add cell `\spare_c0_tie' because a signal with the same name was already created

sp-4 names the tie nets ``spare_GROUP_tie_low`` and is otherwise sp-3, with
the same placement and routing. It was signed off with ``--record``, which
wrote the configuration's rows into ``runs/signoff.csv``::

    SIGNOFF PASS cfr_1g25_low_power_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

The field
---------

The stage log of sp-4::

    spare field: 47 grid and 30 strip points, 2 of them left out, 5 fill groups, farthest cell 12.8 um from a group
    spare field: register cluster at (130.2, 127.6) um, 16 cfg_clk and 16 core_clk flip-flops
    spare field: 82 groups, 1098 cells (112 flip-flops), 115.0 um2, in 1 s

Every ordinary group's flip-flop is on core_clk by the majority rule (the
most cfg_clk registers in any group's reach are 71 against 231), so the
cluster's 16 flip-flops are the only cfg_clk spares.

Figures against 1.4
-------------------

1.4's figures are those of its release build (``runs/release-1.4.rst``),
whose hand-off files the working build ``build/cfr_1g25_low_power``
reproduced byte for byte in this session. The part's are sp-4's sign-off
and the project's checks on the same build.

===========================================  ==============  ==============
Figure                                       1.4             1.6 (sp-4)
===========================================  ==============  ==============
Cells (taps and fill left out)               54,534          55,823
of them spare cells                          0               1,098
Hold buffers                                 710             591
Clock buffers and inverters                  490             517
Cell area                                    8,237.2 um2     8,419.8 um2
Utilization of the core                      58.3 %          58.9 %
Trial-route gcells over capacity, placement  15              2
Global route edges over capacity             0               0
Power at the bench workload                  55.85 mW        56.24 mW
of it in the clock network                   3.55 mW         3.71 mW
of it in the spare cells                     0               0.16 mW
of it leakage                                1.23 mW         1.23 mW
Setup at SS, func                            +25.6           +25.1
Hold at FF                                   +7.4            +7.1
Shift setup at SS                            +3.75 ns        +3.75 ns
Register skew at SS, FF                      15.1, 18.7      17.7, 16.4
Clock-tree slew at SS, FF (both modes)       69.3, 56.6      49.6, 41.2
Hold cells at SRAM inputs                    8               0
Chains 0 to 6, chain 7                       1,294 or        1,308, 266
                                             1,295, 250
Static drop, VDD and VSS                     0.49, 0.51 %    0.53, 0.51 %
DRC, LVS, router violations                  0, clean, 0     0, clean, 0
===========================================  ==============  ==============

The field costs 0.38 mW. The 112 spare flip-flops draw 0.163 mW on their
clock pins, and the tree has 27 more buffers for them, 0.167 mW, so the
field's clock power is about 0.33 mW, below the plan's estimate of 0.5 to
0.8 mW. The 902 gates and 84 tie cells switch nothing and leak 0.6 uW.
Of the power's 3.15 mW margin against the 59.0 mW bound, 2.76 mW remains.
The power script (``scripts/power_groups.py``) gives the groups:

::

    power_groups: 1.4: groups agree with report.json (fixed macro power 26.71 mW): clock 3.546, combinational 3.408, macro 39.917, sequential 8.984
    power_groups: 1.6: groups agree with report.json (fixed macro power 26.71 mW): clock 3.712, combinational 3.428, macro 39.916, sequential 9.181

The SRAM read data toggle as in 1.4, and the SRAM power is the same within
1 uW. The 591 hold buffers against 710 and the SRAMs' arrivals (moved by
-48.1 to +19.7 ps at SS against 1.4, ``make sram-report``) come from the new
tree and repair, not from the field itself, and one build of each gives no
spread to set them against.

Checks
------

- The spare check (``make spare-check``) passes: 82 groups and 1,098 cells,
  the farthest cell 13.19 um from a group (``rebuffer800`` at
  (101.0, 175.1) um, from group g073), the cluster in a 10.0 x 3.0 um box
  with a cfg_clk register inside it, 902 gates tied and open, 112 flip-flops
  tied, enabled, clocked and stitched, 22, 10, 6, 7, 6, 14 and 31 of them in
  chains 0 to 6 and 16 in chain 7, and every spare cell at its recorded
  place. The majority clock on the final layout differs from the record in
  none of the 80 ordinary groups.
- The check was seen failing on copies of the final files with one rule
  broken each (``tests/faults/plant_spare_fault.py``), once by hand and
  every time as the planted faults of the part's sign-off (11 of 11 caught):

  ==============================  ========================================================
  Planted fault                   Failing line
  ==============================  ========================================================
  ``spare_strip_removed``         ``reach: FAIL 2877 problems (largest distance 34.10 um,
                                  limit 14 um)``, the 10 groups of the west strip removed
  ``spare_output_connected``      ``logic: FAIL 1 problem``, ``spare_g001_nand0/Y drives
                                  cfg_reset_n_q$_DFF_P_/D``
  ``spare_flop_wrong_clock``      ``flops: FAIL 1 problem``, ``spare_g001_ff/CLK`` on a
                                  cfg_clk leaf
  ``spare_moved``                 ``places: FAIL 1 problem``, ``spare_g001_ao`` 5 um east
  ==============================  ========================================================

- ``make equiv`` passes on the final netlist: the proof with ``scan_en`` at 0
  (9,418 stores in the netlist against 9,312 in the reference, 12 s), then
  ``check_spares.py unobservable``: 9,310 registers matched to the
  synthesized netlist (16 of them copies), and 112 spare flip-flops whose
  QN reaches only scan inputs and ``scan_out``. A copy whose spare QN feeds
  a functional D fails it (``spare_g010_ff/QN reaches
  u_ingest.head_data[47]$_DFFE_PP_/D``). The sign-off's equivalence check
  passes as well (6 of 6).
- Scan shift passes through all eight chains with the spare flip-flops in
  them, and reset from X passes on the synthesized and the final netlist.
- The LEF and the pin order equal 1.4's byte for byte, and every macro
  stands where 1.4's does (``make abstract-check``). Register fanout is 32
  at most, SLVT 0 %, and the transform testbench passes on the part's copy
  with its 11-cycle butterfly latency.

Not checked
-----------

No metal-only change was made on the part, so no group has been used. The
field's reach is measured from the cells' centres to the groups' blocks,
and a change still needs routing room near the group it uses, which no
check measures. The spare flip-flops are spread unevenly over the core_clk
chains (6 to 31), which no rule asks for.
