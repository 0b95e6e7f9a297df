release-1.4: the release run of 1.4
===================================

The release commit of 1.4 is ee78b3f. Later commits change only documents,
records, the README, tool notes, a test of the project checks and the
clock-gate pattern of the transform bench runner, which neither the layout
nor the sign-off reads.

What was run
------------

A clean clone of commit ee78b3f, with ``build`` a new empty link and the
specification's limits copied in (no file differed):

#. ``make THREADS=8 signoff`` (89 min 41 s, exit 0), which removed the five
   build folders, rebuilt release 1.0 from the RTL and ran its sign-off, the
   equivalence of its final netlist and its project checks, built the
   step-scale ECO on that layout and ran the same for 1.1, compared the
   hand-off files of both with their release records, built the 1.25 GHz
   grade and ran the same for it with its files against the record of 1.2,
   built the low-power part and ran the same for it with its gating check
   and its files against the record of 1.3, then built the low-power grade
   from its copy of the 1.1 sources and ran the same for it with its gating
   check and its SRAM report against 1.2. It ended with one line for each
   configuration.
#. ``signoff run signoff/NAME.toml --release -j 8 --out
   build/signoff/release-NAME`` for each of the five, one after the other:
   ``cfr`` 13 min 19 s, ``cfr_step_scale`` 14 min 30 s, ``cfr_1g25`` 13 min
   50 s, ``cfr_low_power`` 15 min 5 s and ``cfr_1g25_low_power`` 19 min 0 s,
   each exit 0.

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:         SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, release 1.1:         SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, 1.25 GHz grade:      SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, low-power part:      SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, low-power grade:     SIGNOFF PASS cfr_1g25_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, release 1.0:            SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, release 1.1:            SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, 1.25 GHz grade:         SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, low-power part:         SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, low-power grade:        SIGNOFF PASS cfr_1g25_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last lines of ``make signoff``:

.. code-block:: text

   signoff-summary: 1 project rows in signoff/pending
   signoff: cfr PASS, 11 steps
   signoff: cfr_step_scale PASS, 11 steps
   signoff: cfr_1g25 PASS, 11 steps
   signoff: cfr_low_power open, every failure listed in signoff/pending: sram-arrival
   signoff: cfr_1g25_low_power PASS, 12 steps

1.3's one failing step is its project check ``sram-arrival`` (every SRAM
at SS and five at FF more than 5 ps from 1.1's arrival, the same figures as
the record of 1.3), which ``signoff/pending`` lists as
``cfr_low_power/sram-arrival``. The summary was seen to fail on an
unlisted failure on the part's first sign-off (``runs/grade-low-power-1.rst``).

Excerpt of the part's report in ``make signoff``
(``build/signoff/cfr_1g25_low_power/report.json``):

.. code-block:: text

   frozen/ports: pass, 0 changes
   frozen/pins: pass, 0 changes
   frozen/pin_order: pass, 0 changes
   frozen/outline: pass, 0 changes
   goals/symbol_cycles_uncontended: pass, 33288 (at most 39000)
   goals/bench_iterations: pass, 6 (at least 6)
   goals/bench_high_clip_growth: pass, -990 (at most 0)
   goals/power_mw: pass, 55.854 (at most 59)
   goals/die_area_um2/min: pass, 30783 (at least 30782)
   goals/die_area_um2/max: pass, 30783 (at most 30783)
   slack/setup/func/SS: pass, 0.025589 ns (at least 0), u_peak.beat_y_q[0][2]$_DFFE_PP_/QN to u_peak.power_q[0][30]$_DFF_P_/D
   slack/hold/func/FF: pass, 0.007365 ns (at least 0), m_axis_tready to u_drain.symbol_sent$_SDFF_PP0_/D
   slack/setup/shift/SS: pass, 3.7513 ns (at least 0), s_axil_wvalid to u_registers.write_data[7]$_DFFE_PP_/D
   ir/drop/VDD: pass, 0.485 % (at most 3), 3.39 mV at u_bank_3.u_macro (115.975, 40.608)
   ir/drop/VSS: pass, 0.50529 % (at most 3), 3.54 mV at u_bank_3.u_macro (115.975, 40.224)
   power/period/core_clk: pass, the workload test=workload runs core_clk at 0.8 ns, and the mode func signs it off at 0.8 ns
   record: 19 of 19 items passed

Every record check passed against ``runs/signoff.csv`` (18 of 18 items for
``cfr``, 19 of 19 for each of the others), and so did the goal checks (4 of
4 for ``cfr``, 6 of 6 for each of the others).

Project checks in ``make signoff``, for each of the five: ``equiv: PASS``,
``check_vt_mix: PASS`` (0.0% SLVT), ``check_fanout: PASS`` (worst 32
endpoints), ``clock-report: PASS`` (SS and FF, func and shift; for the two
low-power parts against their 88 and 80 ps clock-path limits),
``scan_shift: PASS, 8 chains shift their pattern``, ``xcheck: PASS``,
``check_abstract: PASS`` (392 pins; for the grade and 1.3 also "outline and
pins equal to build/cfr_step_scale/cfr.lef's", for the low-power grade
"equal to build/cfr_1g25/cfr.lef's", with its LEF equal to 1.2's byte for
byte and ``check_macro_places: PASS, every macro as in the reference``),
``handoff-sdc-check: PASS``, ``liberty-check: PASS`` and
``check_handoff_location: PASS``. For 1.1 also ``splice-equiv: PASS``, then
``release-digests: PASS, 22 files equal to their release records``,
``release-digests-1g25: PASS, 11 files equal to their release records`` and
``release-digests-low-power: PASS, 11 files equal to their release
records``. For both low-power parts ``check_sram_gating: PASS, every SRAM
sees a clock edge in its enabled cycles alone``. The low-power grade's SRAM
report against 1.2:

.. code-block:: text

   SRAM                             SS      1.2    moved       FF      1.2    moved   hold    ref
   u_bank_0.u_macro              143.3    146.2     -2.9     88.2     89.1     -0.9      2      0
   u_bank_1.u_macro              143.9    148.1     -4.2     88.7     91.2     -2.5      4      0
   u_bank_2.u_macro              144.0    148.8     -4.8     89.1     92.1     -3.0      0      0
   u_bank_3.u_macro              179.5    151.7    +27.8    111.7     95.2    +16.5      0      0
   u_symbol_buffer_0.u_macro     153.5    136.5    +17.0     94.0     93.9     +0.1      0      0
   u_symbol_buffer_1.u_macro     175.7    186.3    -10.6    104.9    117.3    -12.4      0     72
   u_symbol_buffer_2.u_macro     181.4    153.0    +28.4    113.3     96.7    +16.6      0      0
   u_tone_table.u_macro          153.5    131.2    +22.3     96.0     88.4     +7.6      2     74
   u_twiddle_table.u_macro       152.1     87.8    +64.3     94.7     61.2    +33.5      0      0
   sram_report: ss core_clk register skew 15.1 ps (1.2 18.8); at the exchange registers core_clk's mean less cfg_clk's -0.9 ps (1.2 14.3)
   sram_report: ff core_clk register skew 18.7 ps (1.2 20.2); at the exchange registers core_clk's mean less cfg_clk's 1.8 ps (1.2 10.0)

Figures against the release history
-----------------------------------

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         1.4 part        1.3 part        Grade           1.1             1.0
=============================  ==============  ==============  ==============  ==============  ==============
Setup, SS                      +25.6 ps        +22.7 ps        +19.3 ps        +29.1 ps        +36.5 ps
Hold, FF                       +7.4 ps         +7.9 ps         +7.3 ps         +5.9 ps         +6.0 ps
Shift setup, SS                +3.75 ns        +3.72 ns        +3.77 ns        +3.74 ns        +3.74 ns
Power at the workload          55.85 mW        49.98 mW        76.20 mW        68.26 mW        68.09 mW
Static drop, VDD / VSS         0.49% / 0.51%   1.36% / 1.42%   0.60% / 0.60%   1.42%           1.42%
SLVT share                     0%              0%              0%              0%              0%
Cells (Vt-mix count)           54,534          52,498          55,140          52,043          51,556
=============================  ==============  ==============  ==============  ==============  ==============

Each equals the table of the Release history, section Release 1.4, and the
release build's reports. The 1.4 part's figures equal those of glp-2 in
``runs/grade-low-power-1.rst``, and its eleven hand-off files came out
byte-identical to that working build's. The files of 1.0 to 1.3 equal their
release records (44 files).

Hand-off files
--------------

The files of the low-power grade (``build/cfr_1g25_low_power/handoff``). Its
LEF and pin order are byte-identical to 1.2's.

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
``cfr_1g25_low_power.gds``            9bcd5675234654507532874333a88f6dd24a2e5aab8412967112b33a61774f2b
``cfr_1g25_low_power.lef``            61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr_1g25_low_power.spef``           b5c8f16484e8c478300259de1e795cd784a3b7803044d302aa4a14b8f1bbcd78
``cfr_1g25_low_power.v``              2158dda10a062e22c0e7e18fef0f5def4546d038b414e16bb2f9b79eb309084a
``cfr_1g25_low_power_ff.lib``         d01e4eff386797598b7cc0a45cf57f67d5fb350cf32b73db7222f49c46a8720b
``cfr_1g25_low_power_func_ff.sdc``    20cee648e3a97f6bf2438a847601e0e01c0e417cc7846b07a9e34276b1a78c8e
``cfr_1g25_low_power_func_ss.sdc``    34361420f1370b0f60d02a64beeec5cb0668564c5416807f5647fa72adf6ac3d
``cfr_1g25_low_power_pin_order.txt``  70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
``cfr_1g25_low_power_shift_ff.sdc``   13c88c3b3b62d954f78cf7b3d4b4ead4fb2445ef7ce3b24dd061d0759f23524d
``cfr_1g25_low_power_shift_ss.sdc``   8f147326bd7ce5e54ab11458d988b109cbc0093ae86a6748f6df69d9be237157
``cfr_1g25_low_power_ss.lib``         568288f6b91ad3036082cf8c25b7a79ee75969454163377afb54a35a375ea305
====================================  ================================================================

Continuous integration
----------------------

``.ci/run`` with an empty home, in a fresh clone of 2660455 (the same code,
flow and constraints as the release commit; the commits between change only
documents, records, tool notes, a test of the project checks and the
transform bench runner's clock-gate pattern, which CI runs): "ci: 13 passed,
0 failed" in 13 min 21 s, ``ci-grade-low-power`` 135 s, beside the release
run's ``--release`` runs on the same machine.
