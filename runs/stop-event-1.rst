stop-event-1: the STOPPED event as a metal-only ECO on 1.6
==========================================================

The ECO was built with ``make stop-event`` (``VARIANT=1g25_low_power_stop_event``,
eight threads) on the 1.6 layout of build sp-4, whose hand-off files equal
the 1.6 release record. There is one build, se-1. Its stages were run again
twice after changes that touch no result (the shared route script and the
timing report), and each time the 11 hand-off files came out byte-identical,
which ``runs/release-digests-1g25-low-power-stop-event.sha256`` records.
Times are in ps.

Steps
-----

The spare assignment settled in four rounds and used 23 spares (table in
the ECO document, ``doc/stop_event_eco.rst``). The connection stage moved 70
pins and made 18 nets, and its netlist passed the project's equivalence run
before routing.

The first equivalence run failed with no answer, because the checker found
no partner for the used spare flip-flops:

::

    diagnosis: registers without partner (none found): golden _10371_[2], golden _10373_[0],
        candidate spare_c0_ff00, candidate spare_c0_ff01 and 106 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The run now gives the five used flip-flops, in the checker's copy of the
netlist alone, the names that their registers have in the synthesized
netlist (``tools/README.rst``, section STOPPED-event part), and the proof
passes: "EQUIVALENT (exit 0) ... with registers free". The sign-off's own
equivalence check needed no such help.

The route stage routed the 44 changed nets in about 2 s with no violation
left and no clock wire changed. The timing stage found nothing to repair,
so no further spare was used:

=====  ===========  ========  ===========  ========
Mode   Setup at SS  Failing   Hold at FF   Failing
=====  ===========  ========  ===========  ========
func   +19.1        0         +8.1         0
shift  +3,750.2     0         +8.1         0
=====  ===========  ========  ===========  ========

These are the flow's own figures, with its own wire settings. Through the
used spares the worst setup path runs from ``core_reset_n_q`` to
``s_axil_rdata[2]`` (+218.2 at SS), and the worst hold path from
``clear_toggle[2]`` (``spare_c0_ff11``, ``cfg_clk``) through the NOR2 to
``clear_seen[2]`` (``spare_c1_ff13``, ``core_clk``) (+9.5 at FF).

The first sign-off of se-1 ran the bench of 1.6 and failed its ``registers``
and ``reset_sweep+events`` runs, since ``IRQ_ENABLE`` now reads 7 after all
ones are written, and ``EVENTS`` reads 7 after a cfg reset stops a running
engine. The bench patch updates both and adds the STOPPED tests. A second
run failed the design check, "14 runs (at most 12)", so the STOPPED tests
now run after ``stop`` in one run.

Sign-off
--------

``signoff run signoff/cfr_1g25_low_power_stop_event.toml -j 8 --record``:
"SIGNOFF PASS cfr_1g25_low_power_stop_event: 30 passed; not applicable:
antenna, rebuilt, levels, record". The frozen check found no cell added,
removed, moved or resized, and 44 nets rerouted (goal: 591 at most). The
run again with the eight planted mutants of the change in the
configuration gave the same verdict, with "PASS faults 20 of 20 items
passed" and "PASS mutants 2 of 2 items passed" (97% of mutants killed, 90%
in control logic; the draw held none in the change).

Figures against 1.6
-------------------

==================================  ====================  ====================
Figure                              se-1                  1.6 (sp-4)
==================================  ====================  ====================
Spares used                         23: 5 SDFHx1, 4       none
                                    NAND2, 3 NOR2, 2
                                    XOR2, 3 INV, 3
                                    AOI22, 3 AO22
Cells added, removed, moved,        0, 0, 0, 0            n/a
resized
Nets rerouted (sign-off's count)    44 of 59,166          n/a
Layers with changed shapes          M1 to M7, V1 to V6    n/a
Setup at SS                         +25.1                 +25.1
Hold at FF                          +7.1                  +7.1
Shift setup at SS                   +3.75 ns              +3.75 ns
Register skew, SS and FF            17.7, 16.4            17.7, 16.4
Clock-tree slew, SS and FF          49.6, 41.2            49.6, 41.2
Power at the workload               56.24 mW              56.24 mW
of it in the clock network          3.71 mW               3.71 mW
Static drop                         0.53%                 0.53%
Fanout of ``twiddle_stopped``       22                    20
Worst register fanout               32                    32
Hold cells at SRAM inputs           0                     0
SLVT share                          0%                    0%
DRC, LVS, router violations         0, clean, 0           0, clean, 0
==================================  ====================  ====================

The shapes that changed, from ``make VARIANT=1g25_low_power_stop_event
eco-routing``: 26 nets rerouted and 18 added, every other net and both
supply nets unchanged::

    shapes added or removed by layer: M1 156, M2 741, M3 690, M4 308, M5 141, M6 49, M7 12,
    V1 156, V2 265, V3 134, V4 54, V5 23, V6 8

The M1 shapes are the landing pads of VIA12 on the spares' pins. No shape
changed on M8, M9 or the pad layer, nor on any base layer.

Project checks on se-1
----------------------

Each ran on the final netlist or database and passed:

- ``make equiv`` (final netlist, 9,310 registers matched, 5 of them used
  spares, 107 unused spare flip-flops unobservable with ``scan_en`` at 0).
- ``spare-check``: "used: PASS 23 spares (5 ff, 3 inv, 4 nand, 3 nor, 3 aoi,
  2 xor, 3 ao)", "cuts: PASS 2 pins moved to their new nets", reach over
  all groups 13.19 um. The reach of the unused field, counting only groups
  with no used cell, is 20.27 um (1.6: 13.19 um), at ``u_registers._1720_``
  near group g063, because the cluster and groups g055, g062 and g080 each
  gave a cell.
- ``scan-shift`` (8 chains, the five used flip-flops in them), ``xcheck``
  and ``xcheck-final`` (``irq`` judged and known after every reset),
  ``clock-report``, ``sram-report`` (every SRAM arrival +0.0 against 1.6),
  ``sram-gating``, ``abstract-check`` (LEF and pin order equal 1.6's byte
  for byte), ``handoff-sdc-check``, ``liberty-check``, ``vt-mix`` (SLVT
  0%) and ``fanout`` (32 at most).
- ``eco-scan-order``: "PASS 9422 scan flip-flops take SI from the same
  source as before", so the chains and their order are 1.6's. Seen failing
  on a copy of the netlist with one scan input moved to another flip-flop.
- The transform testbench on the part's copy
  (``RTL_DIR=build/cfr_1g25_low_power_stop_event/src/rtl
  scripts/run_transform_tb.sh``), which holds the butterfly latency at 11
  cycles: "BENCH PASS".

The spare check was seen failing on a netlist whose used gate has an input
put back on its tie net (the planted fault ``spare_used_input_lifted``):
"used: FAIL".

Not done
--------

No other metal-only change was tried, so the assignment has served one
change only. No check measures routing room around a group. The timing
models were compared with 1.6's (3 arcs at SS and 2 at FF moved by more than
0.5 ps, at most 2.1 ps), but no chip was timed with them.
