release-1.7: the release run of 1.7
===================================

The release commit of 1.7 is 2c2d30a. It adds the STOPPED-event part (the
``cfr_1g25_low_power_stop_event`` configuration): the RTL, bench and run-list
patches of the change, its gates, taps and spare assignment, the connection
and timing stages of the ECO, the spare check's ECO rules, the scan-order
and routing comparisons, the part's sign-off configuration with its planted
faults and its rows in ``runs/signoff.csv``, and the record of its hand-off
files, which the working build se-1 gave
(``runs/release-digests-1g25-low-power-stop-event.sha256``). Two flow files
that a released build reads changed: both ECOs now share the route script,
and ``route_again`` lifts dont_touch while it re-pins a net, which no earlier
part's nets carry. Later commits change only this record, the README and
the release history.

What was run
------------

A clean clone of commit 2c2d30a, with ``build`` a new empty link and the
specification's limits copied in (no file's content differed):

#. ``make THREADS=8 signoff`` (140 min 13 s, exit 0), which removed the
   seven build folders, rebuilt and signed off release 1.0, the step-scale
   ECO of 1.1, the 1.25 GHz grade, the low-power part, the low-power grade,
   the spare-cell part and the STOPPED-event ECO on the new 1.6 layout, each
   with the equivalence of its final netlist and every project check, and
   compared the hand-off files of every part with their release records.
#. ``signoff run signoff/cfr_1g25_low_power_stop_event.toml -j 8 --release
   --out build/signoff/release_stop_event`` (19 min 30 s, exit 0).

CI (``.ci/run`` with an empty home) ran beside step 1 in a fresh clone of
2c2d30a with its own empty build folder: "ci: 15 passed, 0 failed" in
14 min 23 s, of which the new step ``ci-stop-event`` took 24 s.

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
   --release, STOPPED-event part:     SIGNOFF PASS cfr_1g25_low_power_stop_event: 31 passed; not applicable: antenna, rebuilt, levels

The last lines of ``make signoff``:

.. code-block:: text

   release-digests-1g25-low-power-stop-event: PASS, 11 files equal to their release records
   signoff-summary: 1 project rows in signoff/pending
   signoff: cfr PASS, 12 steps
   signoff: cfr_step_scale PASS, 12 steps
   signoff: cfr_1g25 PASS, 12 steps
   signoff: cfr_low_power open, every failure listed in signoff/pending: sram-arrival
   signoff: cfr_1g25_low_power PASS, 14 steps
   signoff: cfr_1g25_low_power_spares PASS, 15 steps
   signoff: cfr_1g25_low_power_stop_event PASS, 17 steps

1.3's one failing step is still its project check ``sram-arrival``, listed
in ``signoff/pending`` as ``cfr_low_power/sram-arrival``. Every hand-off
file of 1.0 to 1.6 equals its release record (22, 11, 11, 11 and 11 files),
and the STOPPED-event part's eleven files equal the record of build se-1,
so the clean rebuild gives the same bytes as the working build.

The STOPPED-event part
----------------------

The ECO started once the new 1.6 layout's files equalled their record
("eco-start: copied the release 1.6 layout from
build/cfr_1g25_low_power_spares"), assigned the same 23 spares, passed its
equivalence run before routing and routed the 44 nets again. Its project
steps in ``make signoff``, each PASS: equiv, vt-mix, fanout, clock-report,
scan-shift, xcheck, xcheck-final, abstract-check, handoff-sdc-check,
liberty-check, sram-gating, sram-report, spare-check, eco-scan-order,
eco-routing and release-digests. From the run's log:

.. code-block:: text

   check_spares: registers: PASS 9310 registers matched, 112 spares, 5 of them in use
   check_spares: observable: PASS 107 unused spare flip-flops unobservable with scan_en low
   check_spares: reach of the unused field: largest distance 20.27 um (1.6: 13.19 um)
   check_spares: used: PASS 23 spares (5 ff, 3 inv, 4 nand, 3 nor, 3 aoi, 2 xor, 3 ao)
   check_spares: cuts: PASS 2 pins moved to their new nets
   compare_scan_order: PASS 9422 scan flip-flops take SI from the same source as before
   compare_routing: nets rerouted or added: 44
   abstract-check: the LEF equals 1.6's byte for byte
   abstract-check: the pin order equals 1.6's byte for byte

The sign-off command's equivalence check reads "173 of 173 outputs proved
equal to the synthesised netlist" and "9411 of 9411 registers' next states
proved equal to the synthesised netlist". Its frozen check finds 0 changes
of ports, pins, pin order, outline, base layers and clock tree against the
1.6 final DEF, and its goals read cells added, removed, moved and resized 0
and "nets_rerouted 44 (at most 591)".

Its faults check caught all twenty planted faults, the eleven of 1.6 (on
the part's own files) and these nine:

====================================  ==================================================================
Fault                                 Caught by
====================================  ==================================================================
``stop_event_rise_edge``              bench: "EVENTS.STOPPED set 0 core cycles after STATUS.STOPPED
                                      rises, 1 expected"
``stop_event_reset_lost``             bench: "EVENTS after a core reset with RUN set: 0x00c reads
                                      0x00000004, 0x00000000 expected"
``stop_event_clear_wins``             bench: "irq fell at the first surviving stop, so the stop at the
                                      clear's edge was lost"
``stop_event_clear_unmasked``         bench: "EVENTS after a cfg reset: 0x00c reads 0x00000002,
                                      0x00000006 expected"
``stop_event_irq_enable_ignored``     bench: "irq raised by STOPPED with its enable clear"
``stop_event_events_read_zero``       bench: "EVENTS.STOPPED reads: the sweep starts after the change
                                      (0000000000)"
``stop_event_irq_enable_read_zero``   bench ``registers``: "IRQ_ENABLE width: 0x010 reads 0x00000003,
                                      0x00000007 expected"
``stop_event_any_change``             bench: "stop trial: EVENTS 0x00000004 before the last beat left"
``spare_used_input_lifted``           ``make spare-check``: "used: FAIL"
====================================  ==================================================================

"bench" is the run ``stop+stop_event+stop_event_resets``.

Figures against the release history
-----------------------------------

Every figure of the part lies within 2% of ``runs/signoff.csv`` (the record
check passed, and every recorded figure equals the run's), and the hand-off
files are those of build se-1, so the figures of ``runs/stop-event-1.rst``
and the README stand: 56.24 mW, setup +25.1 ps at SS, hold +7.1 ps at FF,
55,823 cells with 23 of the 1,098 spare cells in use, 44 nets rerouted,
33,288 cycles a symbol with 6 iterations and a high-clip growth of -990.
The figures of 1.0 to 1.6 are unchanged.

Hand-off digests of the STOPPED-event part
------------------------------------------

.. code-block:: text

   5130541935a8ed4b733a92ce47386fba700e34024662ba24489785a610f51125  cfr_1g25_low_power_stop_event.gds
   61613921171a5c2df9e32cc0480c31923350cc4bc346831d72b76fccbc7d8c52  cfr_1g25_low_power_stop_event.lef
   39f96d62664e4313de4d0a2d9b470ad8b67c50a641545f944550b0e4d9feb270  cfr_1g25_low_power_stop_event.spef
   2b85b5f2e98e04af94bc02616c1c912d8ba589ad04ee291d4f0cf1a0b9de4d6e  cfr_1g25_low_power_stop_event.v
   47b35ab9898832ffcae8d66c74fcded5bf211f7d1ac333a086b8c6d029ab8f37  cfr_1g25_low_power_stop_event_ff.lib
   a720d93e7caa64d82ae5b30e3d224e4e1884187fef707d3f1f10902ac2d55134  cfr_1g25_low_power_stop_event_func_ff.sdc
   caf64151c4a0d5b8763937f87cccafc33984e3d7d3a6bc4f0534bab5a5ba18e9  cfr_1g25_low_power_stop_event_func_ss.sdc
   70c217873115c002433a6040e7c55428d082ca9e570fa18259762d87665dcbea  cfr_1g25_low_power_stop_event_pin_order.txt
   494a353a035e4bdfc96d88b63f82e5411141a622eabf6f31d952009b0cad07f5  cfr_1g25_low_power_stop_event_shift_ff.sdc
   8a7a6a40ac487d9c6359f81c81b557b3c85e0a500876d7a0bb29840c500619aa  cfr_1g25_low_power_stop_event_shift_ss.sdc
   24ff8e317da7836c14fdce70e770710cb55e39408dfebeac18da9352f54af6bd  cfr_1g25_low_power_stop_event_ss.lib
