release-1.2: the release run of 1.2
===================================

The release commit of 1.2 is 5dfc5fc. Later commits change only documents,
records, the tool notes, the README and the grade's floorplan picture; none
is an input of the layout, the sign-off or the checks.

What was run
------------

A clean clone of commit 5dfc5fc, with ``build`` a new empty link and the
locked files copied in:

#. ``make THREADS=8 signoff`` (57 min 19 s), which removed the three build
   folders, rebuilt release 1.0 from the RTL and ran its sign-off, the
   equivalence of its final netlist and its project checks, built the
   step-scale ECO on that layout (the start digests matched
   ``eco/start.sha256``) and ran the same for 1.1, compared the hand-off
   files of both with their release records, then built the 1.25 GHz grade
   from its copy of the 1.1 sources and ran the same for it. It ended with
   exit 0.
#. ``signoff run signoff/cfr.toml --release -j 8`` (14 min 52 s, exit 0).
#. ``signoff run signoff/cfr_step_scale.toml --release -j 8``
   (15 min 42 s, exit 0).
#. ``signoff run signoff/cfr_1g25.toml --release -j 8`` (16 min 31 s,
   exit 0).

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:      SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, release 1.1:      SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, 1.25 GHz grade:   SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, release 1.0:         SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, release 1.1:         SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, 1.25 GHz grade:      SIGNOFF PASS cfr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the grade's report in ``make signoff``
(``build/signoff/cfr_1g25/report.json``):

.. code-block:: text

   frozen/ports: pass, 0 changes
   frozen/pins: pass, 0 changes
   frozen/pin_order: pass, 0 changes
   frozen/outline: pass, 0 changes
   goals/symbol_cycles_uncontended: pass, 33288 (at most 39000)
   goals/bench_iterations: pass, 6 (at least 6)
   goals/bench_high_clip_growth: pass, -990 (at most 0)
   goals/power_mw: pass, 76.205 (at most 83.4)
   goals/die_area_um2/min: pass, 30783 (at least 30782)
   goals/die_area_um2/max: pass, 30783 (at most 30783)
   slack/setup/func/SS: pass, 0.019277 ns (at least 0), s_axis_tvalid to u_ingest.head_data[48]$_DFFE_PP_/D
   slack/hold/func/FF: pass, 0.007314 ns (at least 0), u_peak.cancel_q[38]$_DFF_P_/QN to u_transform.u_butterfly.output_imag_q[3][3]$_DFF_P_/SI
   slack/setup/shift/SS: pass, 3.7698 ns (at least 0), scan_in[6] to u_gradient.write_index_q[0]$_DFFE_PP_/SI
   ir/drop/VDD: pass, 0.60429 % (at most 3), 4.23 mV at u_twiddle_table.u_macro (151.406, 69.984)
   ir/drop/VSS: pass, 0.59886 % (at most 3), 4.19 mV at u_bank_3.u_macro (115.975, 40.224)
   power/period/core_clk: pass, the workload test=workload runs core_clk at 0.8 ns, and the mode func signs it off at 0.8 ns

All three record checks passed against ``runs/signoff.csv`` (18 of 18
items for ``cfr``, 19 of 19 for ``cfr_step_scale``, 19 of 19 for
``cfr_1g25``), and the goal checks (4 of 4, 6 of 6 and 6 of 6).
``signoff/pending`` is empty.

Project checks in ``make signoff``, for each of the three: ``equiv: PASS``,
``check_vt_mix: PASS`` (0.0% SLVT of 51,556, 52,043 and 55,140 cells),
``check_fanout: PASS`` (worst 32 endpoints), ``clock-report: PASS`` (SS and
FF, func and shift), ``scan_shift: PASS, 8 chains shift their pattern``,
``xcheck: PASS``, ``check_abstract: PASS`` (392 pins; for the grade also
"outline and pins equal to build/cfr_step_scale/cfr.lef's"),
``handoff-sdc-check: PASS``, ``liberty-check: PASS`` and
``check_handoff_location: PASS``. For 1.1 also ``splice-equiv: PASS``, and
between 1.1 and the grade ``release-digests: PASS, 22 files equal to their
release records``.

Figures against the release history
-----------------------------------

=============================  ==============  ==============  ==============
Figure                         Grade           1.1             1.0
=============================  ==============  ==============  ==============
Setup, SS                      +19.3 ps        +29.1 ps        +36.5 ps
Hold, FF                       +7.3 ps         +5.9 ps         +6.0 ps
Shift setup, SS                +3.77 ns        +3.74 ns        +3.74 ns
Power at the workload          76.20 mW        68.26 mW        68.09 mW
Static drop, VDD / VSS         0.60% / 0.60%   1.42%           1.42%
SLVT share                     0%              0%              0%
Cells (Vt-mix count)           55,140          52,043          51,556
=============================  ==============  ==============  ==============

Each equals the table of the Release history, section Release 1.2, and the
release build's reports. The grade's figures equal those of grade-5 in
``runs/grade-1.rst``, and its eleven hand-off files came out byte-identical
to that working build's.

Hand-off files
--------------

The files of release 1.0 (``build/cfr/handoff``): the seven that are not
constraints equal the record of release 1.0, and the four constraint files
equal the 1.0 rebuild in the record of release 1.1.

====================  ================================================================  ==================
File                  SHA-256                                                           Reference
====================  ================================================================  ==================
``cfr.gds``           8f175032364fea449790d48c7cfcaf6c832c79b1a56ec3f9ccaec0174c50c90d  release-1.0, equal
``cfr.lef``           61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52  release-1.0, equal
``cfr.spef``          b893a27e4d9b1bf339965c4eb4690d3764466df98ad6faa82a1723f02715d224  release-1.0, equal
``cfr.v``             07111522ebfeee6f9a4b331a358c9000632b95f6653a439e4f876c8cd417f517  release-1.0, equal
``cfr_ff.lib``        e96bdfb3255f10308f11998ecfc5a4ce0e992ecaf0fd831b596a8c2a292b1391  release-1.0, equal
``cfr_ss.lib``        412e19b0dad4b7288330c57dfe636f21225a391b18cfd4ca43c47fe4c6a3b788  release-1.0, equal
``pin_order.txt``     70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea  release-1.0, equal
``cfr_func_ff.sdc``   f8a1b7aa4a0b1f38d49aca8f29d314230b3d758505f0ff506291ebbe73712c5d  release-1.1, equal
``cfr_func_ss.sdc``   8387aa0d102327d014b3bb96538fb78415547b0712ace01a5ec014da0f30a5ab  release-1.1, equal
``cfr_shift_ff.sdc``  d291f85fc2d57aa9776c3a01f44d5cdeff3b232950f3fe632bf0dee2dd26253c  release-1.1, equal
``cfr_shift_ss.sdc``  f8277b160398d5cfc436d25a25aafff3a7f7a531b47cefcd4efd60b8d25fffa2  release-1.1, equal
====================  ================================================================  ==================

The files of release 1.1 (``build/cfr_step_scale/handoff``), each equal to
the record of release 1.1:

====================  ================================================================
File                  SHA-256
====================  ================================================================
``cfr.gds``           a1901a29602e5f187665419a602cf296807b623edd1b4d490289066567a04bcf
``cfr.lef``           61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr.spef``          c2255eec6b118af7163a44a1669fe0e2fe2447d7e2b641be21a6fb89e43ffa83
``cfr.v``             2410d834e60fcb2ede4acaec9fdfac30bcb66f51180ad488d437b50f8ad8a19d
``cfr_ff.lib``        1f0db99118b463342e23627605a97ed3d74d79e72930091ae243316c00d2fa72
``cfr_ss.lib``        0cce4c3a9845cbae72d378162b57c4dff72e38526a8e0dc8808fb0da727ada0e
``cfr_func_ff.sdc``   0fdd69154f23758bcb79712e4d31cbbe83236ad5d01514c4a3eda77518420b28
``cfr_func_ss.sdc``   cc90867ceb80f57f516c8c43307512380a7bc2b29cc9ff819bd1bb435229823a
``cfr_shift_ff.sdc``  4191889023d4792e7209caecfc17805e29c7ba0455f47ea941951248500456fe
``cfr_shift_ss.sdc``  8bbeeacc5e812b4d4d7069cb2262c376ffe2fe1f3525e1e10971a5389b1d26e0
``pin_order.txt``     70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
====================  ================================================================

The files of the 1.25 GHz grade (``build/cfr_1g25/handoff``). Its LEF and
pin order are byte-identical to 1.1's.

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
``cfr_1g25.gds``            fbb570a2658a57318531e1d05eef18102fd11932a6874d6c5ba8fd89d96f0eb1
``cfr_1g25.lef``            61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr_1g25.spef``           779cc177082f14e88f0a32689ee4077a32b451efc33b592f8d06001c6ecab553
``cfr_1g25.v``              a76d8292c2a831c33385f639f2f7626ed4c465c31ca335f56872ebffa59c998f
``cfr_1g25_ff.lib``         0d2c5aec6c9bd6191d16a73a4b4b678e95259f72dbf4bd48210388709ffc87be
``cfr_1g25_ss.lib``         98d8b199c54d5662eda4dac754bfba631a74c63f1717ae32aeae5d6d090b0e20
``cfr_1g25_func_ff.sdc``    ffae42cf819eec267505bae99b405b225a94183c32a5f59871234e4cd54a7788
``cfr_1g25_func_ss.sdc``    7b73bc321a34afac7e895764f2e72510cd6487a2a2779d59d82e4e1a714cd689
``cfr_1g25_shift_ff.sdc``   63dfe0244eec1d60cc8608fb2a42653ce57c05fe1358a9624502bcbedd679a68
``cfr_1g25_shift_ss.sdc``   f148d9c673f4cb9c1ced43af0c14ae75e15b610c82d12b23b0ec1a755702c964
``cfr_1g25_pin_order.txt``  70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
==========================  ================================================================

CI
--

``.ci/run`` with an empty home in a fresh clone of d139731 (the release
commit and its sign-off record, before the documents): "ci: 11 passed, 0
failed" in 9 min 27 s, with ``ci-grade`` at 120 s. Again in a fresh clone
of bdf5f5a (every commit of the release but this record's CI lines): "ci: 11
passed, 0 failed" in 8 min 21 s, with ``ci-grade`` at 105 s.

Not run
-------

- No second placement seed of the grade, and no run of the grade at another
  thread count; the flow repeats exactly at 8 threads.
