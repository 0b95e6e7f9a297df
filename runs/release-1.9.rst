release-1.9: the release run of 1.9
===================================

The release commit of 1.9 is 2b56c2c. Release 1.9 changes no part: it adds
the offset sweep of both resets to the testbench of every part, the ``irq``
phases to the four-state reset check, and one planted fault to the sign-off
of every configuration (``irq_late_at_cfg_reset`` in 1.0 to 1.6,
``accept_reset_lost`` in 1.7 and 1.8), with the text of the planted lost
reset's expected failure moved to ``m_axis_tlast`` (2be690f). Of the later
commits, 6aafd68 runs the steps of ``make ci`` in two lanes side by side, a
target that ``make signoff`` does not use, and the others change only the
records, the README and the release history.

Two earlier starts of the run did not finish. The first, on 544652d, was
stopped when the planted lost reset failed with another first line than the
configurations recorded, since the new ``irq`` phases also leave
``m_axis_tvalid`` unknown behind it; 2be690f corrected the text. The second,
on 2be690f, filled the disk while the faults check of the STOPPED-event
part copied the build (that check passed 22 of 22 when run again alone) and
was then ended by a restart of the machine during the packed part. Neither
run's figures are used here.

What was run
------------

A clean clone of commit 2b56c2c on a new machine, with ``build`` a new
empty link and the specification's limits copied in (no file's content
differed):

#. ``make THREADS=8 signoff`` (219 min 46 s, exit 0), which removed
   the eight build folders, rebuilt and signed off release 1.0, the
   step-scale ECO of 1.1, the 1.25 GHz grade, the low-power part, the
   low-power grade, the spare-cell part, the STOPPED-event ECO and the
   packed part, each with the equivalence of its final netlist and every
   project check, and compared the hand-off files of every part with their
   release records.
#. ``signoff run signoff/cfr_1g25_low_power_packed.toml -j 8 --release
   --out build/signoff/release_packed`` (23 min 31 s, exit 0).

CI (``.ci/run`` with an empty home) ran in fresh clones with their own build
folders. On 2b56c2c, with the steps one after another, it passed ("ci: 16
passed, 0 failed") in 22 min 15 s alone on this machine and in 22 min 35 s
beside step 1, over the 20 minutes allowed: the same steps took 19 min 0 s
on 65caafe on the machine before. On 6aafd68, with two lanes, it passed
("ci: 16 passed, 0 failed") in 10 min 15 s alone: the lane of the sign-off
of the sources, the tests, 1.1, 1.7, 1.6 and the flow took 614 s, and the
lane of 1.2, 1.3, 1.4 and 1.8 took 562 s. In that run the reset runs of
the six parts whose bench CI runs (1.0, 1.1, 1.3, 1.4, 1.7 and 1.8) took
4.1 to 6.0 s each, inside bench checks of 26 to 32 s.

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
in ``signoff/pending`` as ``cfr_low_power/sram-arrival``. Every part's
hand-off files equal their release records (22, 11, 11, 11, 11, 11, 11 and
11 files), so the clean rebuild on a new machine gives the same bytes as
the release runs before it. The packed part's figures in the ``--release``
run equal those of pk-2: setup +29.6 ps at SS, hold +5.1 ps at FF, power
57.88 mW. Coverage is 100% of lines and branches and the mutant scores 97%
and 90% on every part, as in 1.8.

What 1.9 adds
-------------

- The testbench: every part's reset run (``reset_sweep``, and
  ``reset_sweep+events`` from 1.1 on) passed inside the sign-off's bench
  check, with the 278 cases of the offset sweep and the 3,488 nested TONE
  transfers (``runs/reset-offsets-1.rst``).
- The planted faults: 7 of 7 (1.0), 8 of 8 (1.1 to 1.4), 12 of 12 (1.6), 22 of
  22 (1.7) and 22 of 22 (1.8) in ``make signoff``, and 22 of 22 in the
  ``--release`` run of the packed part. Each new fault failed with the text
  that its configuration records, ``irq_late_at_cfg_reset`` with "BENCH
  FAIL: cfg reset alone: irq high at the first cfg edge at which the
  registered reset is low" and ``accept_reset_lost`` with "BENCH FAIL: d
  -10, phase LH, core 8 and cfg 4 cycles, idle with RUN set: stopped event
  1", and the planted lost reset of every part with "both resets, cycle 0:
  unknown: m_axis_tlast".
- The reset check: ``xcheck`` and ``xcheck-final`` passed on every part,
  eight phases each, among them ``irq`` at a cfg reset alone and at 19
  offsets of both resets. From the log of release 1.0's synthesized netlist:

  .. code-block:: text

     xcheck: cfg reset alone, irq low from core edge 2, C0 at 0
     xcheck: cfg reset alone, irq PASS
     xcheck: offset -9: irq low from core edge -6, pass
     xcheck: both resets at every offset, irq PASS

  All 16 runs (eight parts, synthesized and final netlists) end with
  ``xcheck: PASS``, and none prints a failing phase.

What was not run: a second seed of the sweep's draw on RTL (the gate-level
runs of the bench draw their own), offsets of both resets further apart
than one whole reset, and the mutant proofs of 1.7, which run by
``make stop-event-mutants`` outside ``make signoff``.
