signoff-3: make signoff from an empty build folder
==================================================

``make signoff`` at commit 34e3809 emptied ``build/cfr``, rebuilt the
layout from the RTL to GDS and the hand-off views, ran the sign-off command,
proved the final netlist equal to the RTL and ran the project checks. Every
step passed, and the figures equal those of ``signoff-2`` to the last
digit, because every stage runs at a pinned thread count and seed. The
command's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  crossings    2 of 2 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  bench        16 of 16 items passed, 337 s
   PASS  routing      5 of 5 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 499 s
   PASS  constrained  19 of 19 items passed, 499 s
   PASS  clocks       16 of 16 items passed, 499 s
   PASS  sdc          21 of 21 items passed, 500 s
   PASS  coverage     5 of 5 items passed, 510 s
   PASS  macros       15 of 15 items passed, 543 s
   PASS  power        4 of 4 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 670 s
   PASS  drc          3 of 3 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 765 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks on the same build::

   check_vt_mix: PASS SLVT is 0.0% of the cells, limit 35%
   check_fanout: PASS the worst register drives 32 endpoints, limit 32
   report_clocks: PASS at ss
   report_clocks: PASS at ff
   scan_shift: PASS, 8 chains shift their pattern
   xcheck: PASS, no control output is unknown after either reset
   equiv: PASS

The record check compared the run's figures with ``runs/signoff.csv``
and passed. The figures are those of the table in ``signoff-2``.

A release run of the command on the same build (``signoff run
signoff/cfr.toml --release``), in which nothing may be open, also ended::

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
