release-1.8: the release run of 1.8
===================================

The release commit of 1.8 is a2d54bb. It adds the packed part (the
``cfr_1g25_low_power_packed`` configuration) to ``make signoff``, with its
rows in ``runs/signoff.csv`` and the record of its hand-off files, which the
working build pk-2 gave (``runs/release-digests-1g25-low-power-packed.sha256``),
and plants the held-read fault of 1.7's review in the configurations of 1.7
and 1.8. The part's RTL, patches, settings and macro plan, and the flow
changes that it needs, came in earlier commits, each of which leaves every
released build as it was: the macro plan and the several clock pins of a
macro (5e289c6), the checks keyed on the macro list (b4eb2c8) and the GDS
labels on the DEF grid (0ed544f). Later commits change only the mutant
proofs and their make target, the records, the README and the release
history.

What was run
------------

A clean clone of commit a2d54bb, with ``build`` a new empty link and the
specification's limits copied in (no file's content differed):

#. ``make THREADS=8 signoff`` (153 min 39 s, exit 0), which removed the
   eight build folders, rebuilt and signed off release 1.0, the step-scale
   ECO of 1.1, the 1.25 GHz grade, the low-power part, the low-power grade,
   the spare-cell part, the STOPPED-event ECO on the new 1.6 layout and the
   packed part, each with the equivalence of its final netlist and every
   project check, and compared the hand-off files of every part with their
   release records.
#. ``signoff run signoff/cfr_1g25_low_power_packed.toml -j 8 --release
   --out build/signoff/release_packed`` (16 min 39 s, exit 0).

CI (``.ci/run`` with an empty home) ran beside step 1 in a fresh clone of
a2d54bb with its own build folder: "ci: 16 passed, 0 failed" in
17 min 43 s, of which the new step ``ci-packed`` took 152 s.

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:         SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff, release 1.1:         SIGNOFF PASS cfr_step_scale: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, 1.25 GHz grade:      SIGNOFF PASS cfr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power part:      SIGNOFF PASS cfr_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power grade:     SIGNOFF PASS cfr_1g25_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, spare-cell part:     SIGNOFF PASS cfr_1g25_low_power_spares: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, STOPPED-event part:  SIGNOFF PASS cfr_1g25_low_power_stop_event: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, packed part:         SIGNOFF PASS cfr_1g25_low_power_packed: 31 passed; not applicable: antenna, rebuilt, levels
   --release, packed part:            SIGNOFF PASS cfr_1g25_low_power_packed: 31 passed; not applicable: antenna, rebuilt, levels

The last lines of ``make signoff``:

.. code-block:: text

   release-digests-1g25-low-power-packed: PASS, 11 files equal to their release records
   signoff-summary: 1 project rows in signoff/pending
   signoff: cfr PASS, 12 steps
   signoff: cfr_step_scale PASS, 12 steps
   signoff: cfr_1g25 PASS, 12 steps
   signoff: cfr_low_power open, every failure listed in signoff/pending: sram-arrival
   signoff: cfr_1g25_low_power PASS, 14 steps
   signoff: cfr_1g25_low_power_spares PASS, 15 steps
   signoff: cfr_1g25_low_power_stop_event PASS, 17 steps
   signoff: cfr_1g25_low_power_packed PASS, 15 steps

1.3's one failing step is still its project check ``sram-arrival``, listed
in ``signoff/pending`` as ``cfr_low_power/sram-arrival``. Every hand-off
file of 1.0 to 1.7 equals its release record (22, 11, 11, 11, 11 and 11
files), and the packed part's eleven files equal the record of build pk-2,
so the clean rebuild gives the same bytes as the working build.

The planted faults: 21 of 21 in the 1.7 configuration, the held-read fault
among them, and 21 of 21 in the packed part's, with its packing fault and
the held-read fault. The other parts' counts are unchanged (6, 7, 7, 7, 7
and 11).

The packed part
---------------

Its project steps in ``make signoff``, each PASS: equiv, vt-mix, fanout,
clock-report, scan-shift, xcheck, xcheck-final, abstract-check,
handoff-sdc-check, liberty-check, sram-gating, sram-report, spare-check and
release-digests. From the run's log:

.. code-block:: text

   check_abstract: PASS outline, 392 pins, supplies and obstructions agree, exact to 1 database unit (0.001 um), in 5 s
   abstract-check: the pin order equals 1.7's byte for byte
   check_sram_gating: PASS, each of the 13 gated clock pins sees an edge in its enabled cycles alone
   check_spares: reach: PASS largest distance 12.23 um, limit 14 um
   scan_shift: PASS, 8 chains shift their pattern

Its figures equal those of pk-2 (``runs/packed-1.rst``): setup +29.6 ps at
SS, hold +5.1 ps at FF, power 57.88 mW, static drop 0.64%, a die of
28,619.3 um2, 56,047 cells, mutants 97% and 90%.

What was not run: a second seed or floorplan of the part beyond the scratch
builds in ``runs/packed-1.rst``, and the mutant proofs of 1.7, which run by
``make stop-event-mutants`` outside ``make signoff``.
