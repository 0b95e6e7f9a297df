grade-low-power-1: the low-power 1.25 GHz grade, from the first placement to sign-off
=====================================================================================

The part was built with ``make grade-low-power`` (``VARIANT=1g25_low_power``,
eight threads) from its copy of the 1.1 sources with the grade's clock and
``scan_en`` patches, 1.3's SRAM gating patch and the 80 ps clock slew patch,
on 1.2's floorplan and macro places. Synthesis and placement are the same in
every run below (51,074 cells synthesized). The runs differ in the tree
stage, where each SRAM's gate is hung on the tree. Times are in ps.

===========  =================================================  =========  ======  =====  ===========================
Run          Change                                             Stage      Setup   Hold   Result
===========  =================================================  =========  ======  =====  ===========================
place-1      the flow as it stood, with the part's copy         placement  0.0     -13.2  no SLVT; 15 gcells over by
                                                                                          one track (1.2: 2)
review tree  gates beside the SRAMs behind tap buffers, the     tree       n/a     n/a    skew 23.1 ps; bank 0 hold
             hold search of 1.0 to 1.2 (a scratch tree stage)                             16.0 ps after later taps
glp-1        as the review tree, searched again after the       tree       +22.0   +8.5   stopped: 3 tree pins at
             last tap                                                                     84.2 ps, over 80 ps
glp-2        a gated tap stops below a net whose slew it        sign-off   +25.6   +7.4   29 checks pass, record had
             would take over 75 ps                                                        no rows yet; 55.85 mW
glp-3        glp-2, every gated tap searched again after the    tree       +18.5   +8.5   no tap moved, the same tree
             tree stage's setup repair (scratch)                                          as glp-2; not kept
===========  =================================================  =========  ======  =====  ===========================

Setup and hold are placement's after repair for place-1, the tree stage's
estimate for glp-1 and glp-3 and sign-off's (extracted, SS and FF) for glp-2. The
review tree was a scratch copy of the tree stage that the plan's reviewer
ran on place-1; its figures come from that review (Design review, section
Release 1.4).

What each run showed
--------------------

place-1 is the first placement at 800 ps with the gates in the netlist and
the grade's ``scan_en`` patch alone (review item K1). Setup was repaired from
-60.2 ps (1.2: -45.1 ps) to 0 with no SLVT cell, and the trial route read 15
gcells over capacity by one track in a column near x = 30 um (1.2: 2).
Global route in glp-2 had none over capacity, so the placement was kept.

The review tree put each gate beside its SRAM and hung it on the tree by a
``BUFx12f`` tap buffer, found by 1.2's hold search. Six of the nine tap
buffers landed on one net, and the taps chosen later took the hold of the
earlier ones (bank 0 from 26.3 to 16.0 ps). glp-1 therefore measures every
SRAM again after the last tap and searches on from its tap where hold is
under 24 ps. That moved bank 0, bank 1, bank 2 and SB0 one level up, onto
``clknet_leaf_0_core_clk``, which then fed seven tap buffers and the
transform unit's gate. Its estimated slew rose to 84.2 ps, and the tree
stage stopped on its own check:

::

    Warning: clkbuf_sram_36014/A slew 84.2 ps over 80 ps
    clock slew: core_clk tree worst 84.2 ps at clkbuf_sram_36014/A, limit 80 ps, 3 pins over

glp-2 stops a gated tap below a net whose estimated slew it would take over
the tapped-net aim of 75 ps, the aim of 1.3's tap search. Bank 3 and SB2
stayed one level lower at 23.0 and 22.8 ps of hold, and hold repair added
cells at three SRAMs. The tree stage's skew bound and slew check passed:

::

    cts: u_bank_3.u_macro stops below clknet_leaf_0_core_clk, whose slew its tap takes to 78.8 ps
    cts: repaired, setup 18.5 ps, TNS 0.0 ps at ss, hold 8.5 ps at ff
    clock slew: core_clk tree worst 75.6 ps at clkbuf_sram_26013/A, limit 80 ps, 0 pins over
    cts: core_clk register skew 17.9 ps at ss, limit 25.0 ps

Global route read setup +11.5 ps and hold -2.0 ps at FF with no gcell over
capacity and 78.5 ps of slew on that trunk net. The timing ECO repaired
hold, and the finished layout read +18.3 ps of setup and +7.5 ps of hold.
Extracted, the worst tree slew is 69.3 ps at SS and 56.6 ps at FF, both on
the input of the tap buffer on ``clknet_leaf_0_core_clk``.

Against 1.2 and 1.3
-------------------

Final clock reports of glp-2 and of 1.2's release build (``make
VARIANT=1g25_low_power sram-report``), functional mode:

=====================  =========  =========  =========  =========  ===========
SRAM                   SS (ps)    1.2 (ps)   FF (ps)    1.2 (ps)   Hold cells
                                                                   (1.2)
=====================  =========  =========  =========  =========  ===========
Bank 0                 143.3      146.2      88.2       89.1       2 (0)
Bank 1                 143.9      148.1      88.7       91.2       4 (0)
Bank 2                 144.0      148.8      89.1       92.1       0 (0)
Bank 3                 179.5      151.7      111.7      95.2       0 (0)
Symbol buffer 0        153.5      136.5      94.0       93.9       0 (0)
Symbol buffer 1        175.7      186.3      104.9      117.3      0 (72)
Symbol buffer 2        181.4      153.0      113.3      96.7       0 (0)
Tone table             153.5      131.2      96.0       88.4       2 (74)
Twiddle table          152.1      87.8       94.7       61.2       0 (0)
=====================  =========  =========  =========  =========  ===========

=====================================================  ===========  ===========  ===========
Figure                                                 Part         1.2          1.3
=====================================================  ===========  ===========  ===========
Register skew at SS, core_clk                          15.1         18.8         35.1
Register skew at FF, core_clk                          18.7         20.2         23.9
core_clk mean less cfg_clk mean, exchange registers,   -0.9         14.3         -17.4
SS
Worst clock-tree slew, SS / FF                         69.3 / 56.6  72.2 / 63.0  73.6 / 59.7
Hold cells at SRAM inputs                              8            146          0
=====================================================  ===========  ===========  ===========

The part's register skew is below both 1.2's and 1.3's, since each trunk
net sees a tap buffer's pin, as in 1.2. The SRAM arrivals are not aimed at
1.2's. Each tap is the lowest net that gives its SRAM 24 ps of hold at the
tree stage, so the arrivals move from -10.6 to +64.3 ps at SS against 1.2.

The clock report counts eight hold cells at bank 0, bank 1 and the tone
table, against 1.2's 146 at SB1 and the tone table. None of them comes from
the tree: they are four chains of two ``BUFx2`` on write-data pins (bank 0
``wd_in``, two of bank 1's, one of the tone table's), already in the placed
netlist (``5_place.v``), where the placement stage's setup repair also
repaired hold at ideal clocks ("Inserted 42 hold buffers"). The paths start
at the bank switch's ``gradient_data_select`` registers and at the gradient
unit's ``write_part_q``. A scratch tree stage (glp-3) that searched every
gated tap again after the tree stage's setup repair found every SRAM at
27.8 ps of hold or more at that point, moved no tap and came out identical
to glp-2, so that search was not kept. After the tree stage the worst
input hold at FF is 34.1 ps at bank 0, 36.1 ps at bank 1 and 37.1 ps at
the tone table (estimated wires), and no later stage added a cell at any
SRAM input.

Sign-off
--------

The sign-off of glp-2 (``make VARIANT=1g25_low_power signoff-run``) passed
29 checks and failed ``record``, because ``runs/signoff.csv`` had no rows
for the part yet:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfr_1g25_low_power: run once with --record, and commit it
    SIGNOFF FAIL cfr_1g25_low_power (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Power 55.85 mW (bound 59.0), setup +25.6 ps at SS, hold +7.4 ps at FF,
shift setup +3.75 ns, static drop 0.49% on VDD and 0.51% on VSS, DRC
and LVS passed, mutants 29 of 30 and 18 of 20, coverage 100%.
The figures were then written with ``--record`` on the checks that make
them (``bench,size,routing,power,slack,exceptions,goals`` and then
``placement,constrained``, since the first run left the areas and the
timed endpoints out), and committed. Every project check passed on glp-2:
equivalence, Vt mix (0% SLVT of 54,534 cells), fanout, the clock report in
both modes at SS and FF, scan shift through all eight chains, reset from X,
the abstract (pins and outline as 1.2's, the LEF byte for byte as 1.2's,
every macro where 1.2's stands), the hand-off constraints, the Liberty
models within 2 ps, and the gating check (every SRAM's edges equal its
enabled cycles).

That first sign-off also showed ``make signoff``'s summary failing on a
failure that ``signoff/pending`` does not list:

::

    $ make signoff-summary SIGNOFF_CONFIGS=cfr_1g25_low_power
    signoff-summary: 1 project rows in signoff/pending
    signoff: cfr_1g25_low_power FAIL, not listed in signoff/pending: signoff
    make: *** [Makefile:542: signoff-summary] Error 1

The release run (``runs/release-1.4.rst``) signs the part off from a clean
checkout.

Not done
--------

- One placement seed. The tree stage was judged on glp-1 and glp-2 alone.
- Bank 3 and SB2 keep their lower tap (23.0 and 22.8 ps of hold at the
  tree stage, under the 24 ps aim), since a higher tap would take the
  shared trunk net over 75 ps; hold repair added no cell at either.
- The eight placement-stage hold buffers at bank 0, bank 1 and the tone
  table stay; the placement stage is shared with 1.0 to 1.3, whose
  hand-off files must stay as released.
- The ``scan_en`` setup arc grew to 522.2 ps at SS (1.2: 319.1 ps), more
  than the plan's 420 ps; no mode times it, and the integration notes say
  that it must be held at 0 in functional mode.
