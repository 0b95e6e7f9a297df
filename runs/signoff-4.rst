signoff-4: make signoff from an empty build folder, hold fixed at its causes
============================================================================

``make signoff`` at commit edf683b, in a clean checkout with ``build`` a new
empty link, rebuilt the layout from the RTL through the new clock tree, ECO
and view stages, wrote the hand-off files, ran the sign-off command, proved
the final netlist equal to the RTL and ran the project checks. It took
18.6 minutes on eight threads, and every step passed. The command's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  corners      11 of 11 items passed, 171 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  crossings    2 of 2 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  bench        16 of 16 items passed, 349 s
   PASS  macros       15 of 15 items passed, 380 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  sdc          21 of 21 items passed, 458 s
   PASS  coverage     5 of 5 items passed, 464 s
   PASS  routing      5 of 5 items passed, 487 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 655 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the frozen outline, a die area of 30,782.7 um2 against the
limits' 30,782 to 30,783. The record check compared the figures with
``runs/signoff.csv``, which a run of the command with ``--record`` on the
same layout (build of commit 539aeb3) had written. The project checks::

   equiv: merged 18 register clones into their originals
   equiv: PASS
   check_vt_mix: PASS SLVT is 0.0% of the cells, limit 35%
   check_fanout: PASS the worst register drives 32 endpoints, limit 32
   report_clocks: PASS at ss
   report_clocks: PASS at ff
   scan_shift: PASS, 8 chains shift their pattern
   xcheck: PASS, no control output is unknown after either reset
   check_abstract: PASS outline, 392 pins, supplies and obstructions agree, exact to 1 database unit (0.001 um), in 6 s
   handoff-sdc-check: PASS
   liberty-check: PASS

=============================  ==========  ==========
Figure                         signoff-3   signoff-4
=============================  ==========  ==========
Setup at SS                    +29.2 ps    +36.5 ps
Hold at FF                     +7.7 ps     +6.0 ps
Hold at SS                                 +10.5 ps
Power at the workload          68.61 mW    68.09 mW
Static drop                    1.50%       1.42%
Cells                          55,252      51,556
Standard-cell area             8,301.1     7,952.9 um2
Wire length                    338,950     326,320 um
Clock skew (sign-off)          16.7 ps     20.8 ps
Port skew (sign-off)           6.8 ps      8.8 ps
Hold cells in the netlist      4,333       576
=============================  ==========  ==========

The flow's own figures on the same layout: setup +24.4 ps at SS and hold
+7.1 ps at FF after extraction, 0 routing violations, nothing on M8 or M9,
utilization 57.3%. The ECO stage found one hold endpoint failing after
extraction and padded 39.
