release-1.5: the release run of 1.5
===================================

The release commit of 1.5 is 045a2c4. It changes no part: the testbench,
its cases and planted faults, the reset check on the final netlists and the
records of two scratch flow questions are new, and the flow's placement
script gained a setting that no released build sets. Later commits change
the README, the release history and records, and add the low-power grade's
digest step to ``make signoff`` (2707a61), which the run below did by hand.

What was run
------------

A clean clone of commit 045a2c4, with ``build`` a new empty link and the
specification's limits copied in (no file differed):

#. ``make THREADS=8 signoff`` (104 min 10 s, exit 0), which removed the five
   build folders, rebuilt and signed off release 1.0, the step-scale ECO of
   1.1, the 1.25 GHz grade, the low-power part and the low-power grade, each
   with the equivalence of its final netlist and every project check, now
   with the reset check on its final netlist (``xcheck-final``) and the
   sign-off command's faults check, and compared the hand-off files of 1.0
   to 1.3 with their release records.
#. ``sha256sum --strict -c runs/release-digests-1g25-low-power.sha256`` (the
   file of commit 2707a61) in the same clone, on the low-power grade's
   eleven files.
#. ``signoff run signoff/NAME.toml --release -j 8 --out
   build/signoff/release-NAME`` for each of the five, one after the other:
   ``cfr`` 15 min 57 s, ``cfr_step_scale`` 18 min 4 s, ``cfr_1g25``
   18 min 59 s, ``cfr_low_power`` 15 min 40 s and ``cfr_1g25_low_power``
   21 min 11 s, each exit 0.

CI (``.ci/run`` with an empty home) ran beside the first steps in a fresh
clone of 045a2c4 with its own empty build folder: "ci: 13 passed, 0 failed"
in 13 min 5 s.

Verdicts
--------

The faults check, "not applicable" in every earlier release, now runs in
every configuration, so each counts one check more than in 1.4.

.. code-block:: text

   make signoff, release 1.0:         SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff, release 1.1:         SIGNOFF PASS cfr_step_scale: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, 1.25 GHz grade:      SIGNOFF PASS cfr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power part:      SIGNOFF PASS cfr_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power grade:     SIGNOFF PASS cfr_1g25_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   --release, release 1.0:            SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   --release, release 1.1:            SIGNOFF PASS cfr_step_scale: 31 passed; not applicable: antenna, rebuilt, levels
   --release, 1.25 GHz grade:         SIGNOFF PASS cfr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   --release, low-power part:         SIGNOFF PASS cfr_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   --release, low-power grade:        SIGNOFF PASS cfr_1g25_low_power: 31 passed; not applicable: antenna, rebuilt, levels

The last lines of ``make signoff``:

.. code-block:: text

   signoff-summary: 1 project rows in signoff/pending
   signoff: cfr PASS, 12 steps
   signoff: cfr_step_scale PASS, 12 steps
   signoff: cfr_1g25 PASS, 12 steps
   signoff: cfr_low_power open, every failure listed in signoff/pending: sram-arrival
   signoff: cfr_1g25_low_power PASS, 13 steps

1.3's one failing step is still its project check ``sram-arrival``, which
``signoff/pending`` lists as ``cfr_low_power/sram-arrival``.

Faults
------

The faults check of ``make signoff`` (in the release runs the same):

======================  ====  ====  ====  ====  ====  ==========================================
Fault                   1.0   1.1   1.2   1.3   1.4   Caught by
======================  ====  ====  ====  ====  ====  ==========================================
``threshold_late``      pass  pass  pass  pass  pass  bench ``registers``: "THRESHOLD: first beat
                                                      at offset -1 from the response edge, old
                                                      value 0x2000 not kept"
``iterations_late``     pass  pass  pass  pass  pass  bench ``registers``: "ITERATIONS: first beat
                                                      at offset -1 ..."
``step_scale_late``     n/a   pass  pass  pass  pass  bench ``step_scale``: "STEP_SCALE: first beat
                                                      at offset -1 ..."
``mask_161_inverted``   pass  pass  pass  pass  pass  bench ``tones``: "case marked symbol 0 beat
                                                      0: got c20ce447..."
``bresp_unknown``       pass  pass  pass  pass  pass  four-state ``registers``: "unknown response,
                                                      OKAY expected"
``rresp_unknown``       pass  pass  pass  pass  pass  four-state ``registers``: "unknown response,
                                                      OKAY expected"
``xcheck_lost_reset``   pass  pass  pass  pass  pass  ``make xcheck-final``: "unknown after reset:
                                                      m_axis_tlast"
faults check time       59 s  88 s  140   156   149
                                    s     s     s
======================  ====  ====  ====  ====  ====  ==========================================

Mutants in the same runs: 29 of 30 over all modules (96.7%) and 18 of 20 in
control logic (90%) in every part, coverage 100%; the seed-3 draw, run only
on 1.0 (``runs/bench-2.rst``), catches all 30.

Project checks
--------------

Every project check passed in every part as in 1.4, and 1.3's
``sram-arrival`` failed as listed. The reset check printed, for the five
synthesized netlists and for the five final netlists:

.. code-block:: text

   xcheck: PASS, known after every reset: s_axis_tready m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rresp irq scan_out, left out: m_axis_tdata s_axil_rdata
   xcheck: PASS, known after every reset: s_axis_tready m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rresp irq, left out: m_axis_tdata s_axil_rdata scan_out

Figures and hand-off files
--------------------------

No figure moved: the sign-off figures of every part equal those of its
release (power 68.09, 68.26, 76.20, 49.98 and 55.85 mW; setup +36.5, +29.1,
+19.3, +22.7 and +25.6 ps at SS; hold +6.0, +5.9, +7.3, +7.9 and +7.4 ps at
FF, for 1.0 to 1.4), every record check passed against ``runs/signoff.csv``,
and the bench's workload still takes 33,288 cycles a symbol with 6
iterations.

Every released hand-off file came out equal to its record:

.. code-block:: text

   release-digests: PASS, 22 files equal to their release records
   release-digests-1g25: PASS, 11 files equal to their release records
   release-digests-low-power: PASS, 11 files equal to their release records
   build/cfr_1g25_low_power/handoff/cfr_1g25_low_power.gds: OK  (and the other ten files: OK)

The 22 files of the first line are 1.0's and 1.1's. The 1.4 files were
compared by hand with the digest file that commit 2707a61 adds, taken from
``runs/release-1.4.rst``; ``make signoff`` compares them from that commit
on.
