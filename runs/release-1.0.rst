release-1.0: the release run
============================

Release 1.0 is commit e8c4c8d. In a clean clone of that commit, with
``build`` a new empty link, ``make signoff`` rebuilt the layout from the RTL,
wrote the hand-off files, ran the sign-off command, proved the final netlist
equal to the RTL and ran the project checks, in 18.9 minutes on eight
threads. ``signoff run signoff/cfr.toml --release``, in which nothing may be
open, followed on the same build. Both passed.

``make signoff``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 184 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  crossings    2 of 2 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  coverage     5 of 5 items passed, 300 s
   PASS  routing      5 of 5 items passed, 367 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  exceptions   3 of 3 items passed, 489 s
   PASS  constrained  19 of 19 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 491 s
   PASS  macros       15 of 15 items passed, 523 s
   PASS  power        4 of 4 items passed, 575 s
   PASS  equiv        6 of 6 items passed, 638 s
   PASS  gatesim      24 of 24 items passed, 699 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  drc          3 of 3 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks on the same build::

   equiv: PASS
   check_vt_mix: PASS SLVT is 0.0% of the cells, limit 35%
   check_fanout: PASS the worst register drives 32 endpoints, limit 32
   report_clocks: PASS at ss
   report_clocks: PASS at ff
   scan_shift: PASS, 8 chains shift their pattern
   xcheck: PASS, no control output is unknown after either reset
   check_abstract: PASS outline, 392 pins, supplies and obstructions agree, exact to 1 database unit (0.001 um), in 8 s
   handoff-sdc-check: PASS
   check_liberty: PASS ss: 760 arcs of 388 ports within 2.0 ps
   check_liberty: PASS ff: 760 arcs of 388 ports within 2.0 ps
   liberty-check: PASS

``signoff run signoff/cfr.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  crossings    2 of 2 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 216 s
   PASS  bench        16 of 16 items passed, 285 s
   PASS  coverage     5 of 5 items passed, 289 s
   PASS  power        4 of 4 items passed, 453 s
   PASS  exceptions   3 of 3 items passed, 506 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  clocks       16 of 16 items passed, 506 s
   PASS  sdc          21 of 21 items passed, 507 s
   PASS  macros       15 of 15 items passed, 518 s
   PASS  routing      5 of 5 items passed, 613 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  equiv        6 of 6 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 744 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the README
--------------------------

Every figure of the README's table at the release commit equals the run's,
to the digit shown there.

=============================  ================  ================
Figure                         README            Release run
=============================  ================  ================
Setup at SS                    +36.5 ps          +36.524 ps
Hold at FF                     +6.0 ps           +5.958 ps
Shift mode setup at SS         +3.74 ns          +3.7395 ns
Symbol cycles                  33,288            33,288
Iterations                     6                 6
Static drop                    1.42%             1.4247%
Power at the workload          68.1 mW           68.091 mW
Die area                       30,782.7 um2      30,782.7 um2
Cells, utilization             51,556, 57.3%     51,556, 57.32%
Hold cells                     576               576
Mutants, control mutants       97%, 90%          96.7%, 90.0%
Lines and branches covered     100%              100%, 100%
=============================  ================  ================

Hand-off files
--------------

``build/cfr/handoff`` after the run. The four constraint files name the
build folder in their header (here ``/var/cache/cfr-build-release/cfr``),
so a build in another folder gives them other digests and the same
content below the header.

=======================  ==============================================================
File                     SHA-256
=======================  ==============================================================
``cfr.gds``              8f175032364fea449790d48c7cfcaf6c832c79b1a56ec3f9ccaec0174c50c90d
``cfr.lef``              61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr.spef``             b893a27e4d9b1bf339965c4eb4690d3764466df98ad6faa82a1723f02715d224
``cfr.v``                07111522ebfeee6f9a4b331a358c9000632b95f6653a439e4f876c8cd417f517
``cfr_ff.lib``           e96bdfb3255f10308f11998ecfc5a4ce0e992ecaf0fd831b596a8c2a292b1391
``cfr_ss.lib``           412e19b0dad4b7288330c57dfe636f21225a391b18cfd4ca43c47fe4c6a3b788
``cfr_func_ff.sdc``      fed70780e0a2f197a3f700b444c364de04f46ad2c408a7487f418a4034fde139
``cfr_func_ss.sdc``      5c29c0aab80c0569d82f5fa680628317795c75d6c1e7ea3e031a23d2177ab87d
``cfr_shift_ff.sdc``     6b25e129361c800c4aed3f0274312a3b8a7142f7b2de46eca2f7186466dbc81f
``cfr_shift_ss.sdc``     88e9be4663cf10e7003bf4ca1edbb8ce6726e610e283c5ff0a49343d8dbf51d3
``pin_order.txt``        70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
=======================  ==============================================================

Earlier runs
------------

The same two runs passed at commit edf683b (``signoff-4``), with the same
figures and the same digests. A start at commit b4a4919 was stopped by hand
during synthesis, to report the interrupt as a port group of its own in the
two port checks before the release. No run failed. Commits after e8c4c8d
change only records and documents.
