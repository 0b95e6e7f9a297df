release-1.1: the release run of 1.1
===================================

The release commit of 1.1 is 8405c3e. Later commits change only documents,
records, the tool notes and the floorplan picture's script (which draws the
ECO's cells in their own colour); none is an input of the layout, the
sign-off or the checks.

What was run
------------

A clean clone of commit 8405c3e, with ``build`` a new empty link and the
locked files copied in:

#. ``make THREADS=8 signoff`` (36 min 14 s), which removed both build
   folders, rebuilt release 1.0 from the RTL and ran its sign-off, the
   equivalence of its final netlist and its project checks, then built the
   step-scale ECO on that layout (the start digests matched
   ``eco/start.sha256``) and ran the same for 1.1. It ended with exit 0.
#. ``signoff run signoff/cfr.toml --release -j 8`` (15 min 56 s, exit 0).
#. ``signoff run signoff/cfr_step_scale.toml --release -j 8`` (16 min 8 s,
   exit 0).

Verdicts
--------

.. code-block:: text

   make signoff, release 1.0:  SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, release 1.1:  SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, release 1.0:     SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, release 1.1:     SIGNOFF PASS cfr_step_scale: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the 1.1 release run's report (``build/signoff/release-cfr_step_scale/report.json``):

.. code-block:: text

   frozen/ports: pass, 0 changes
   frozen/pins: pass, 0 changes
   frozen/pin_order: pass, 0 changes
   frozen/outline: pass, 0 changes
   frozen/placement: pass, 0 changes
   goals/symbol_cycles_uncontended: pass, 33288 (at most 39000)
   goals/bench_iterations: pass, 6 (at least 6)
   goals/die_area_um2/min: pass, 30783 (at least 30782)
   goals/die_area_um2/max: pass, 30783 (at most 30783)
   goals/bench_high_clip_growth: pass, -990 (at most 0)
   goals/cells_added: pass, 487 (at most 824)
   slack/setup/func/SS: pass, 0.029111 ns (at least 0), u_gradient.state_q[2]$_SDFFE_PP0P_/QN to u_gradient.u_divider.large_q$_DFFE_PP_/D
   slack/hold/func/FF: pass, 0.005912 ns (at least 0), u_registers.table_rdata[67]$_DFFE_PP_/QN to u_gradient.mask[230]$_DFFE_PP_/SI

Both record checks passed against ``runs/signoff.csv`` (18 of 18 figures
for ``cfr``, 19 of 19 for ``cfr_step_scale``), and both goal checks (4 of 4
and 6 of 6). ``signoff/pending`` is empty.

Project checks in ``make signoff``, for each release: ``equiv: PASS``, and
``check_vt_mix: PASS`` (0.0% SLVT), ``check_fanout: PASS`` (worst 32
endpoints), ``clock-report: PASS``, ``scan_shift: PASS, 8 chains shift their
pattern``, ``xcheck: PASS``, ``check_abstract: PASS`` (392 pins),
``handoff-sdc-check: PASS``, ``liberty-check: PASS`` and
``check_handoff_location: PASS 11 files name no path, date, time, user or
host``. For 1.1 also ``splice-equiv: PASS`` before routing.

Figures against the release history
-----------------------------------

Sign-off figures of the ``make signoff`` run. The 1.1 column of the Release
history, section Release 1.1, was written from ``runs/eco-1.rst``; this run
gave the same values.

=============================  ==============  ==============
Figure                         1.1             1.0
=============================  ==============  ==============
Setup at SS                    +29.1 ps        +36.5 ps
Hold at FF                     +5.9 ps         +6.0 ps
Hold at SS                     +10.5 ps        +10.5 ps
Shift mode setup at SS         +3.74 ns        +3.74 ns
Symbol cycles                  33,288          33,288
High-clip peak growth          -990            n/a
Cells added, removed,          487, 0, 0, 0    n/a
resized, moved
Nets rerouted                  750             n/a
Placed cells                   52,043          51,556
Cell area                      8,021.3 um2     7,952.9 um2
Utilization                    57.6%           57.3%
Wire length                    335,411 um      326,320 um
Clock skew                     20.6 ps         20.8 ps
Port skew                      8.7 ps          8.8 ps
Clock slew at a sink, TT       32.7 ps         28.4 ps
Power, workload                68.26 mW        68.09 mW
of it in the SRAMs             52.74 mW        52.74 mW
Static drop                    1.42%           1.42%
DRC, router violations         0, 0            0, 0
Mutants, control; coverage     96.7%, 90%;     96.7%, 90%;
                               100%            100%
=============================  ==============  ==============

Hand-off files of 1.1
---------------------

``build/cfr_step_scale/handoff`` after the run. The same eleven digests came
from the working build of ``runs/eco-1.rst`` in another folder, so the ECO
repeats byte for byte. ``cfr.lef`` and ``pin_order.txt`` are byte-identical
to those of 1.0: outline, pins and obstructions did not change.

=======================  ==============================================================
File                     SHA-256
=======================  ==============================================================
``cfr.gds``              a1901a29602e5f187665419a602cf296807b623edd1b4d490289066567a04bcf
``cfr.lef``              61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52
``cfr.spef``             c2255eec6b118af7163a44a1669fe0e2fe2447d7e2b641be21a6fb89e43ffa83
``cfr.v``                2410d834e60fcb2ede4acaec9fdfac30bcb66f51180ad488d437b50f8ad8a19d
``cfr_ff.lib``           1f0db99118b463342e23627605a97ed3d74d79e72930091ae243316c00d2fa72
``cfr_ss.lib``           0cce4c3a9845cbae72d378162b57c4dff72e38526a8e0dc8808fb0da727ada0e
``cfr_func_ff.sdc``      0fdd69154f23758bcb79712e4d31cbbe83236ad5d01514c4a3eda77518420b28
``cfr_func_ss.sdc``      cc90867ceb80f57f516c8c43307512380a7bc2b29cc9ff819bd1bb435229823a
``cfr_shift_ff.sdc``     4191889023d4792e7209caecfc17805e29c7ba0455f47ea941951248500456fe
``cfr_shift_ss.sdc``     8bbeeacc5e812b4d4d7069cb2262c376ffe2fe1f3525e1e10971a5389b1d26e0
``pin_order.txt``        70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea
=======================  ==============================================================

Release 1.0 rebuilt
-------------------

The same run rebuilt 1.0: its GDS, LEF, SPEF, netlist, Liberty models and
pin order have the digests of ``runs/release-1.0.rst``. Its four hand-off
constraint files now name the layout by file name and digest instead of the
build folder, so they differ from that record:

=======================  ==============================================================
File                     SHA-256 (1.0, from commit 8405c3e)
=======================  ==============================================================
``cfr_func_ff.sdc``      f8a1b7aa4a0b1f38d49aca8f29d314230b3d758505f0ff506291ebbe73712c5d
``cfr_func_ss.sdc``      8387aa0d102327d014b3bb96538fb78415547b0712ace01a5ec014da0f30a5ab
``cfr_shift_ff.sdc``     d291f85fc2d57aa9776c3a01f44d5cdeff3b232950f3fe632bf0dee2dd26253c
``cfr_shift_ss.sdc``     f8277b160398d5cfc436d25a25aafff3a7f7a531b47cefcd4efd60b8d25fffa2
=======================  ==============================================================

CI
--

``.ci/run`` in a fresh clone of commit 9343ca4 (the release commit and the
tool notes), with an empty home: ``ci: 10 passed, 0 failed`` in 7 min 40 s,
of which ``ci-step-scale`` (the patched model's tests and lock, design and
bench of the ECO configuration) took 39 s.
