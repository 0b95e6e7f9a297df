hold-2: the low-power 1.25 GHz grade with no hold repair before the tree
=========================================================================

The placement stage repairs setup at ideal clocks, and the router's setup
repair then also pads every end that misses hold. An SRAM input wants about
50 ps of hold against registers clocked at the same instant, so in release
1.4 the stage put 42 hold buffers at 21 ends, eight of them at write-data
pins of bank 0, bank 1 and the tone table, where the clock report counts
them as hold cells. The tree stage clocks each SRAM early and repairs hold
against the built tree, so those buffers may not be needed. This run builds
the low-power 1.25 GHz grade once with that early padding off and takes it
through routing and a timing and power sign-off.

``runs/settings/no_place_hold.tcl`` sources the part's settings and sets
``place_hold_repair 0``, which no released build sets. ``flow/place.tcl``
then takes every hold check from a clock out (``set_false_path -hold -from
[all_clocks]``) for the setup repair alone and restores it afterwards
(``unset_path_exceptions``), so that the stage's own hold report and every
later stage see the constraints as written. With the setting unset, the
placement of 1.4 came out byte-identical (``5_place.def`` and
``5_place.v``). The scratch folder ``build/glp-nh`` started from copies of
1.4's synthesized netlist, floorplan, power grid and global placement::

    make VARIANT=1g25_low_power BUILD_DIR=build/glp-nh \
        FLOW_SETTINGS=runs/settings/no_place_hold.tcl THREADS=8 \
        -o build/glp-nh/1_synth.v -o build/glp-nh/2_floorplan.odb \
        -o build/glp-nh/3_power.odb -o build/glp-nh/4_gplace.odb build/glp-nh/9_final.gds
    signoff run runs/settings/no_place_hold.toml --only timing,power -j 8 --out build/signoff/glp-nh

The sign-off ran the timing and power groups (9 checks, all PASS, 425 s):
``figures: power_mw=55.954 period_ns=0.8 setup_slack_ns=0.026049
hold_slack_ns=0.007235``. The SRAM figures are the project's clock report
and SRAM report on the final database.

Results
-------

Times are in ps, setup at SS and hold at FF. 1.4 is the released build.

===========================================  ============  ============
Figure                                       1.4           glp-nh
===========================================  ============  ============
placement: hold buffers (ends)               42 (21)       0
placement: setup buffers added / removed     715 / 295     663 / 325
placement: trial route, gcells over          15            4
tree stage: hold buffers, two repairs        7 + 539       10 + 419
tree stage: setup / hold after repair        +18.5 / +8.5  +0.6 / +8.0
tree stage: register skew at SS              17.9          16.0
routed, before the ECO: hold (failing ends)  -1.4 (67)     -3.6 (28)
ECO: hold buffers                            138           80
hold buffers in all stages                   726           509
final cells                                  54,534        54,001
final cell area (um2)                        8,237.2       8,229.2
sign-off setup at SS                         +25.6         +26.0
sign-off hold at FF                          +7.4          +7.2
power at the workload (mW)                   55.85         55.95
hold cells at SRAM inputs                    8             0
worst clock-tree slew at SS (limit 80)       69.3          67.1
===========================================  ============  ============

Hold at FF is met by the tree stage's and the ECO's repair against the
built tree alone: +8.0 ps after the tree stage and +7.2 ps at sign-off, with
no hold cell at any of the nine SRAMs (bank 0, bank 1 and the tone table
carry 2, 4 and 2 in 1.4). The build has 533 fewer cells and 8.0 um2 less
cell area. The tree stage itself inserted 117 fewer hold buffers than in
1.4, more than the 42 that placement no longer adds, so part of the saving
is the run-to-run spread of a changed placement and not the setting alone.

Power is 0.10 mW (0.18%) higher. The power script (``scripts/power_groups.py``)
puts 0.11 mW of it on sequential cells, 0.095 mW of that in the transform
unit (4.57 mW in 1.4, 4.66 mW here). The same workload drives both netlists,
and the SRAM read data toggle exactly as in 1.4, so the difference lies in
the registers and buffers that each layout's repair added. With one build of
each, no spread between builds is known to set it against.

Setup after the tree stage's repair is 18 ps lower (+0.6 against +18.5 ps)
and recovers by the end (+26.0 ps at sign-off), so the setting does not
cost the clock.

The low-power part of release 1.3
---------------------------------

The same setting was tried on the 1.3 part, whose placement stage put 28
hold buffers in, none of them at an SRAM input. ``runs/settings/no_place_hold_low_power.tcl``
and ``runs/settings/no_place_hold_low_power.toml`` build and sign off the
scratch folder ``build/lp-nh`` in the same way (``VARIANT=low_power``,
timing and power PASS in 417 s, ``figures: power_mw=50.201
period_ns=0.889 setup_slack_ns=0.029716 hold_slack_ns=0.004449``).

===========================================  ============  ============
Figure                                       1.3           lp-nh
===========================================  ============  ============
placement: hold buffers                      28            0
tree stage: hold buffers, two repairs        87 + 470      22 + 607
tree stage: setup / hold after repair        +7.2 / +8.2   +10.8 / +8.1
ECO: hold buffers                            14            79
hold buffers in all stages                   599           708
final cells                                  52,498        52,373
final cell area (um2)                        8,018.4       8,063.9
sign-off setup at SS                         +22.7         +29.7
sign-off hold at FF                          +7.9          +4.4
power at the workload (mW)                   49.98         50.20
hold cells at SRAM inputs                    0             0
worst clock-tree slew at SS (limit 88)       73.6          80.0
===========================================  ============  ============

Here the result goes the other way: the tree stage and the ECO inserted 109
more hold buffers than the three stages of 1.3 together, cell area grew by
45.5 um2 and power by 0.22 mW (0.10 mW of it in the clock network), and
hold at sign-off kept 4.4 ps against 7.9 ps. Hold is still met by the repair
against the built tree alone. The two parts disagree, so a single build
of each does not show whether the setting saves cells or power in general.

What was not run
----------------

The sign-off ran timing and power only: DRC, LVS, antenna, IR drop,
equivalence, gate-level simulation and the scan checks were not run on
either build, and the router reported 0 violations in both. Each part is one placement seed and
one build, so the spread in hold buffers and power is not measured.
Whether to build a part with this setting is left to the next job on a
part; no released build reads it.
