release-1.6: the release run of 1.6
===================================

The release commit of 1.6 is bc81bd3. It adds the spare-cell part (the
``cfr_1g25_low_power_spares`` configuration): the field's stage script
``flow/spare_field.tcl``, its settings, the spare check and its planted
faults, the part's sign-off configuration and its rows in
``runs/signoff.csv``, and the record of its hand-off files, which the
working build sp-4 gave (``runs/release-digests-1g25-low-power-spares.sha256``).
Two flow files that released builds read changed: global placement sources
the field only where a part's settings name it, and the removal of idle
buffers skips dont_touch cells, which no released build has. Later commits
change only this record, the README and the release history.

What was run
------------

A clean clone of commit bc81bd3, with ``build`` a new empty link and the
specification's limits copied in (no file differed):

#. ``make THREADS=8 signoff`` (123 min 8 s, exit 0), which removed the six
   build folders, rebuilt and signed off release 1.0, the step-scale ECO of
   1.1, the 1.25 GHz grade, the low-power part, the low-power grade and the
   spare-cell part, each with the equivalence of its final netlist and every
   project check, and compared the hand-off files of every part with their
   release records.
#. ``signoff run signoff/cfr_1g25_low_power_spares.toml -j 8 --release
   --out build/signoff/release_spares`` (16 min 17 s, exit 0).

A first attempt of step 1 stopped in 1.1's faults check, because the disk
was full ("[Errno 28] No space left on device" while the command copied the
project for each fault), after 1.0 had passed. The build and release
folders of the previous release's run were removed, and the run above
started again from an empty build folder.

CI (``.ci/run`` with an empty home) ran beside the first attempt in a fresh
clone of bc81bd3 with its own empty build folder: "ci: 14 passed, 0 failed"
in 15 min 55 s, of which the new step ``ci-spares`` took 119 s.

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:         SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff, release 1.1:         SIGNOFF PASS cfr_step_scale: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, 1.25 GHz grade:      SIGNOFF PASS cfr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power part:      SIGNOFF PASS cfr_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, low-power grade:     SIGNOFF PASS cfr_1g25_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff, spare-cell part:     SIGNOFF PASS cfr_1g25_low_power_spares: 31 passed; not applicable: antenna, rebuilt, levels
   --release, spare-cell part:        SIGNOFF PASS cfr_1g25_low_power_spares: 31 passed; not applicable: antenna, rebuilt, levels

The last lines of ``make signoff``:

.. code-block:: text

   release-digests-1g25-low-power-spares: PASS, 11 files equal to their release records
   signoff-summary: 1 project rows in signoff/pending
   signoff: cfr PASS, 12 steps
   signoff: cfr_step_scale PASS, 12 steps
   signoff: cfr_1g25 PASS, 12 steps
   signoff: cfr_low_power open, every failure listed in signoff/pending: sram-arrival
   signoff: cfr_1g25_low_power PASS, 14 steps
   signoff: cfr_1g25_low_power_spares PASS, 15 steps

1.3's one failing step is still its project check ``sram-arrival``, listed
in ``signoff/pending`` as ``cfr_low_power/sram-arrival``. The 1.4 part
counts one step more than in 1.5, the digest check that 2707a61 added.
Every hand-off file of 1.0 to 1.4 equals its release record (22, 11, 11 and
11 files), and the spare-cell part's eleven files equal the record of build
sp-4, so the clean rebuild gives the same bytes as the working build.

The spare-cell part
-------------------

The project steps of the part in ``make signoff``, each PASS: equiv,
vt-mix, fanout, clock-report, scan-shift, xcheck, xcheck-final,
abstract-check, handoff-sdc-check, liberty-check, sram-gating, sram-report,
spare-check and release-digests. From the run's log:

.. code-block:: text

   check_spares: reach: 54725 standard cells, the farthest is rebuffer800 (BUFx3_ASAP7_75t_L) at (100.98, 175.10) um, 13.19 um from group g073 (grid)
   check_spares: reach: PASS largest distance 13.19 um, limit 14 um
   check_spares: PASS every rule holds
   abstract-check: the LEF equals 1.4's byte for byte
   abstract-check: the pin order equals 1.4's byte for byte

The sign-off command's equivalence check reads "173 of 173 outputs proved
equal to the synthesised netlist" and "9406 of 9406 registers' next states
proved equal to the synthesised netlist", and its frozen check finds no
change of ports, pin shapes, pin order or outline against 1.2.

Its faults check caught all eleven planted faults:

==========================  ========================================================================
Fault                       Caught by
==========================  ========================================================================
``threshold_late``          bench ``registers``: "THRESHOLD: first beat at offset -1 from the
                            response edge, old value 0x2000 not kept"
``iterations_late``         bench ``registers``: "ITERATIONS: first beat at offset -1 ..."
``step_scale_late``         bench ``step_scale``: "STEP_SCALE: first beat at offset -1 ..."
``mask_161_inverted``       bench ``tones``: "case marked symbol 0 beat 0: got c20ce447..."
``bresp_unknown``           four-state ``registers`` run: "unknown response, OKAY expected"
``rresp_unknown``           four-state ``registers`` run: "unknown response, OKAY expected"
``xcheck_lost_reset``       ``make xcheck-final``: "unknown after reset: m_axis_tlast"
``spare_strip_removed``     ``make spare-check``: "reach: FAIL"
``spare_output_connected``  ``make spare-check``: "logic: FAIL"
``spare_flop_wrong_clock``  ``make spare-check``: "flops: FAIL"
``spare_moved``             ``make spare-check``: "places: FAIL"
==========================  ========================================================================

Figures against the release history
-----------------------------------

Every figure of the part lies within 2% of ``runs/signoff.csv`` (the record
check passed), and the hand-off files are those of build sp-4, so the
figures of ``runs/spares-1.rst`` and the README stand: 56.24 mW, setup
+25.1 ps at SS, hold +7.1 ps at FF, shift setup +3.75 ns, 55,823 cells with
1,098 spare cells, 8,419.8 um2 of cells, static drop 0.53% and 0.51%,
33,288 cycles a symbol with 6 iterations and a high-clip growth of -990.
The figures of 1.0 to 1.4 are unchanged.

Hand-off digests of the spare-cell part
---------------------------------------

.. code-block:: text

   1f5df6c0f2e17118eb9abda2d045590350550857562e9d95114658f38fd71ce7  cfr_1g25_low_power_spares.gds
   61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52  cfr_1g25_low_power_spares.lef
   8a72fdd8ee928916e36662545f10a472d386fac8d29c9093dcef911effd2957a  cfr_1g25_low_power_spares.spef
   df88dab9165db1ef2fd4f4401d4ef89e552d485ad16ccd547b62404897eeb9ad  cfr_1g25_low_power_spares.v
   471b388f973e216b6af5f4ebe8e40aa582fb78f68da3a76f45c8d33064e9768a  cfr_1g25_low_power_spares_ff.lib
   46226016d9260f99b9bfc27b2b6d26bb2255ffbe4ac36eaaf25e4aeccc8c2723  cfr_1g25_low_power_spares_func_ff.sdc
   7136c7287ddb94d8848f4ee243e89cdb42b50d6d5c33f678b6542b25ed25f8b7  cfr_1g25_low_power_spares_func_ss.sdc
   70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea  cfr_1g25_low_power_spares_pin_order.txt
   4816bc90c99279e594d3f4223dba490da665324156575a521ffe375a351358f4  cfr_1g25_low_power_spares_shift_ff.sdc
   29ad2e85783f6911fe8bd4d7e03d7940d2ee9c534ffe495a2bdbe59d7894e227  cfr_1g25_low_power_spares_shift_ss.sdc
   bce49e378ae568837e2eec9345decdf5a5da2f19675943fe2ac5ac8f37a002b8  cfr_1g25_low_power_spares_ss.lib
