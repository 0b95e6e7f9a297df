hold-1: hold repair fixed at its causes
=======================================

The signed-off layout of ``signoff-3`` held 4,333 hold buffers, about 8% of
its cells. To see where they went, the clock tree and global-route stages
now write a table of the endpoints under the 8 ps hold margin at either
corner, by class, with the hold buffers whose fan-out reaches each class
(``reports/cts_hold_classes.txt`` and ``groute_hold_classes.txt``). The
flow of commit 7d0a324 was run again with only these tables added, and gave
the same 4,333 buffers: 31 at placement, 3,060 after the tree and 1,242 on
the global routes.

Before
------

After the tree (flow of commit 7d0a324, ``make groute``, eight threads):

===============================  =========  ==========  =======
Class                            Endpoints  Worst (ps)  Buffers
===============================  =========  ==========  =======
SRAM inputs, all nine            457        -31.0       1,694
Input ports                      248        -29.9       433
Scan shift, chains 0 to 7        678        -9.5        801
Between core_clk and cfg_clk     67         -1.6        132
Total                            1,450                  3,060
===============================  =========  ==========  =======

On the global routes a further 1,242 buffers went in for 108 endpoints.
1,126 of them lead only to endpoints that were already above the margin,
because global-route estimates read hold about 10 ps worse than the
extracted layout (``route-1``: -1.8 ps on the global routes, +7.3 ps
extracted, with the same cells).

Causes and fixes
----------------

- SRAM inputs. The SRAM views ask for 50 ps of hold on every input, and each
  SRAM was clocked beside a leaf of the register tree, at about the time of
  the registers that drive it. Its inputs had 115 to 470 ps of setup to
  spare and its outputs more than 370 ps, so the clock tree stage now walks
  each SRAM's clock buffer up the tree, one level at a time, and keeps the
  level with the most hold at its inputs, up to 16 ps over the margin. The
  buffer is placed beside the nearest load of the tapped net, so that the
  trunk gets a short stub and a single input. The SRAMs are now clocked
  92 ps ahead of the registers on average at SS, 144 ps at most
  (``report_clocks``), and their inputs keep at least 115 ps of setup.
- Scan shift. Chains were stitched by location before the tree, so
  neighbours hung on different leaves and shift paths saw the full skew and
  derate between two branches. After the tree, ``flow/scan_reorder.tcl``
  visits each chain's flip-flops a leaf at a time, keeping the first and
  last in place. The chains also got 40% shorter (26,885 to 16,058 um
  between neighbours).
- Global-route estimates. Hold is no longer repaired on them. The ECO stage
  (``flow/eco.tcl``) times the extracted layout after detailed routing and
  pads only the endpoints that fail there, up to the margin.
- Input ports. The minimum input delay of 0 counts from the early arrival at
  the reference register, while the capturing register is timed late, so
  each input path needs about 15 ps of delay whatever the layout. This is
  the cost of the port budgets. The tree stage now lets hold repair use the
  kit's hold-buffer cells (HB1xp67 to HB4xp67), which give one cell for
  each input path in place of a chain of buffers.
- Between the clocks. The cfg_clk delay behind its port was trimmed at SS
  alone, which left cfg_clk about 10 ps late at FF. The trim now keeps the
  larger of the two corners' gaps small.

After
-----

After the tree (``make`` at commit 539aeb3, eight threads):

===============================  =========  ==========  =======
Class                            Endpoints  Worst (ps)  Buffers
===============================  =========  ==========  =======
SRAM inputs (SB0 only)           2          +6.4        37
Input ports                      258        -32.9       198
Scan shift, chains 0 to 6        78         -15.1       94
Between core_clk and cfg_clk     26         -7.4        171
Total                            364                    500
===============================  =========  ==========  =======

212 of these 500 lead only to endpoints that the stage's estimate put above
the margin, because the repair takes wires a little worse than the
estimate. No hold repair ran on the global routes. The ECO stage found one
endpoint failing after extraction (-2.8 ps at FF) and 39 under the margin,
and added 33 buffers and resized 6 cells (``reports/eco.txt``). On the
routed layout of commit 7d0a324, where nothing failed, the same stage
changed nothing and wrote ``8_eco.odb`` equal to ``8_route.odb`` byte for
byte.

=============================  =================  =================
Figure                         signoff-3          signoff-4
=============================  =================  =================
Hold cells in the netlist      4,333              576
Cells                          55,252             51,556
Standard-cell area             8,301.1 um2        7,952.9 um2
Power at the workload          68.61 mW           68.09 mW
Worst hold at FF               +7.7 ps            +6.0 ps
Worst setup at SS              +29.2 ps           +36.5 ps
Wire length                    338,950 um         326,320 um
=============================  =================  =================

The right-hand column is the sign-off command's on the build of commit
539aeb3, which ``signoff-4`` rebuilds from an empty folder. The hold margin
that the constraints ask for, 8 ps of uncertainty, is unchanged, and so is
the layout's own margin of 8 ps in every repair.

SB0 stays short of the aim, at +6.7 ps on its inputs: its best tap is four
levels up, and the root gives less. Its 37 buffers remain. The SRAM figures rest on typical-only timing views.
