release-1.3: the release run of 1.3
===================================

The release commit of 1.3 is 220154d. Later commits change only documents,
records and the README; none is an input of the layout, the sign-off or the
checks.

What was run
------------

A clean clone of commit 220154d, with ``build`` a new empty link and the
locked files copied in:

#. ``make THREADS=8 signoff`` (65 min 53 s), which removed the four build
   folders, rebuilt release 1.0 from the RTL and ran its sign-off, the
   equivalence of its final netlist and its project checks, built the
   step-scale ECO on that layout and ran the same for 1.1, compared the
   hand-off files of both with their release records, built the 1.25 GHz
   grade and ran the same for it, compared its hand-off files with the
   record of 1.2, then built the low-power part from its copy of the 1.1
   sources and ran the same for it, with its SRAM gating check. It ended
   with exit 2, because the part's project check ``sram-arrival`` failed
   (below); every other step passed.
#. ``signoff run signoff/cfr.toml --release -j 8`` (15 min 53 s, exit 0).
#. ``signoff run signoff/cfr_step_scale.toml --release -j 8``
   (13 min 40 s, exit 0).
#. ``signoff run signoff/cfr_1g25.toml --release -j 8`` (14 min 38 s,
   exit 0).
#. ``signoff run signoff/cfr_low_power.toml --release -j 8`` (13 min 54 s,
   exit 0).

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:       SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, release 1.1:       SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, 1.25 GHz grade:    SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, low-power part:    SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, release 1.0:          SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, release 1.1:          SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, 1.25 GHz grade:       SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, low-power part:       SIGNOFF PASS cfr_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the part's report in ``make signoff``
(``build/signoff/cfr_low_power/report.json``):

.. code-block:: text

   frozen/ports: pass, 0 changes
   frozen/pins: pass, 0 changes
   frozen/pin_order: pass, 0 changes
   frozen/outline: pass, 0 changes
   goals/symbol_cycles_uncontended: pass, 33288 (at most 39000)
   goals/bench_iterations: pass, 6 (at least 6)
   goals/bench_high_clip_growth: pass, -990 (at most 0)
   goals/power_mw: pass, 49.984 (at most 54)
   goals/die_area_um2/min: pass, 30783 (at least 30782)
   goals/die_area_um2/max: pass, 30783 (at most 30783)
   slack/setup/func/SS: pass, 0.022688 ns (at least 0), u_peak.beat_y_q[1][0]$_DFFE_PP_/QN to u_peak.power_q[1][25]$_DFF_P_/D
   slack/hold/func/FF: pass, 0.007855 ns (at least 0), u_peak.beat_y_q[2][2]$_DFFE_PP_/QN to u_peak.sb_wdata[27]$_DFFE_PP_/SI
   slack/setup/shift/SS: pass, 3.7205 ns (at least 0), s_axil_wvalid to u_registers.write_data[29]$_DFFE_PP_/D
   ir/drop/VDD: pass, 1.3631 % (at most 3), 9.54 mV at clkbuf_0_u_transform__01347_ (108.864, 58.59)
   ir/drop/VSS: pass, 1.417 % (at most 3), 9.92 mV at u_transform.read_word_q[121]$_DFF_P_ (108.621, 59.4)
   power/period/core_clk: pass, the workload test=workload runs core_clk at 0.889 ns, and the mode func signs it off at 0.889 ns

All four record checks passed against ``runs/signoff.csv`` (18 of 18 items
for ``cfr``, 19 of 19 for each of the others), and the goal checks (4 of 4,
6 of 6, 6 of 6 and 6 of 6).
``signoff/pending`` is empty.

Project checks in ``make signoff``, for each of the four: ``equiv: PASS``,
``check_vt_mix: PASS`` (0.0% SLVT), ``check_fanout: PASS`` (worst 32
endpoints), ``clock-report: PASS`` (SS and FF, func and shift; for the part
against its 88 ps clock-path limit), ``scan_shift: PASS, 8 chains shift
their pattern``, ``xcheck: PASS``, ``check_abstract: PASS`` (392 pins; for
the grade and the part also "outline and pins equal to
build/cfr_step_scale/cfr.lef's"), ``handoff-sdc-check: PASS``,
``liberty-check: PASS`` and ``check_handoff_location: PASS``. For 1.1 also
``splice-equiv: PASS``, then ``release-digests: PASS, 22 files equal to
their release records`` and ``release-digests-1g25: PASS, 11 files equal to
their release records``. For the part also ``check_sram_gating: PASS, every
SRAM sees a clock edge in its enabled cycles alone``, and the one failure:

.. code-block:: text

   sram_reference: FAIL u_bank_0.u_macro arrives 11.4 ps from the reference at ss
   ...
   sram_reference: FAIL u_twiddle_table.u_macro arrives 46.2 ps from the reference at ff
   signoff: release 1.3 (low-power part) FAIL

It failed on 14 items: every SRAM at SS and five at FF lie more than 5 ps
from 1.1's arrival, with no SRAM having more hold cells than in 1.1. This is
the listed miss of ``runs/low-power-1.rst``, with the same arrivals.

Figures against the release history
-----------------------------------

=============================  ==============  ==============  ==============  ==============
Figure                         Part            Grade           1.1             1.0
=============================  ==============  ==============  ==============  ==============
Setup, SS                      +22.7 ps        +19.3 ps        +29.1 ps        +36.5 ps
Hold, FF                       +7.9 ps         +7.3 ps         +5.9 ps         +6.0 ps
Shift setup, SS                +3.72 ns        +3.77 ns        +3.74 ns        +3.74 ns
Power at the workload          49.98 mW        76.20 mW        68.26 mW        68.09 mW
Static drop, VDD / VSS         1.36% / 1.42%   0.60% / 0.60%   1.42%           1.42%
SLVT share                     0%              0%              0%              0%
Cells (Vt-mix count)           52,498          55,140          52,043          51,556
=============================  ==============  ==============  ==============  ==============

Each equals the table of the Release history, section Release 1.3, and the
release build's reports. The part's figures equal those of lp-3 in
``runs/low-power-1.rst``, and its eleven hand-off files came out
byte-identical to that working build's.

Hand-off files
--------------

The files of releases 1.0 and 1.1 equal the digests of
``runs/release-digests.sha256`` (``release-1.2.rst`` lists each), and those
of the 1.25 GHz grade equal ``runs/release-digests-1g25.sha256``, taken from
the record of release 1.2; ``make signoff`` checked all 33.

The files of the low-power part (``build/cfr_low_power/handoff``). Its LEF
and pin order are byte-identical to 1.1's.

===============================  ================================================================
File                             SHA-256
===============================  ================================================================
``cfr_low_power.gds``            8247fbd1fd0dc5720c393c75cdb5f7ab8133bb8f91c3cc7acfdd728dd9a5d435
``cfr_low_power.lef``            61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr_low_power.spef``           c810e3a7dbcbab593e43de525dc98236bb2e48c088f28b0824a01eb72b3b8200
``cfr_low_power.v``              db59858fcb908715749e33bf7a2eb354302dfcf83947966c0be6f5c13a9d7497
``cfr_low_power_ff.lib``         f55504c58eb8bb6bff1adb921dcb216f23ab97f092f6ea68e00cc6ed99865ae7
``cfr_low_power_func_ff.sdc``    4d2f23c97e482f1f3db28aa439b3f75b01f6464fa03cd922cd33522c28f11b43
``cfr_low_power_func_ss.sdc``    faa1f73ccc32196e90a4775be8b46dc0f21fc4e1494972abca8a614e03a82b8a
``cfr_low_power_pin_order.txt``  70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
``cfr_low_power_shift_ff.sdc``   dc9586b52fa6801642e6478769cbe4ec529d0efb78e6f9eb19b4dad7b6bbc6f3
``cfr_low_power_shift_ss.sdc``   80d47403d44ac79785f30ab780caccc066386f7a76e1a76a0cc602811df8a876
``cfr_low_power_ss.lib``         2449abd23295fac967027bb07415fde8339ef0f61d41ddce5b483342c82dbcb1
===============================  ================================================================

Continuous integration
----------------------

``.ci/run`` with an empty home, in a fresh clone of fbde41b (the same code,
flow and constraints as the release commit; the commits between change only
documents, records and tool notes): "ci: 12 passed, 0 failed" in 10 min
2 s, ``ci-low-power`` 115 s.

