Runs
====

Each run of the flow that decided something has a row here and a short
record beside this file. Times are in ps at the SS corner. Every figure
rests on the SRAMs' typical-only timing views, so every slack is an
estimate until sign-off.

==================  ==========  ======  ========  =====  ========  ===  ==========  ======
Run                 Stage       WNS     TNS       Hold   Overflow  DRC  Area (um2)  Cells
==================  ==========  ======  ========  =====  ========  ===  ==========  ======
synth-1             synthesis   -110    -26,776   n/a    n/a       n/a  15,256.7    47,581
place-1             placement   0       0         -13    0         n/a  n/a         48,929
route-1             GDS         +22.6   0         +7.3   0         0    16,975      55,252
signoff-1           sign-off    +29.2   0         +7.7   0         0    16,975      55,252
signoff-2           sign-off    +29.2   0         +7.7   0         0    16,975      55,252
signoff-3           sign-off    +29.2   0         +7.7   0         0    16,975      55,252
route-2             placement   0       0         -13    0         n/a  n/a         49,720
hold-1              GDS         +24.4   0         +7.1   0         0    16,627      51,556
signoff-4           sign-off    +36.5   0         +6.0   0         0    16,627      51,556
release-1.0         sign-off    +36.5   0         +6.0   0         0    16,627      51,556
handoff-location-1  hand-off    +24.4   0         +7.1   0         0    16,627      51,556
eco-1               ECO, sign.  +29.1   0         +5.9   0         0    16,696      52,043
release-1.1         sign-off    +29.1   0         +5.9   0         0    16,696      52,043
grade-1 (place-g1)  global rt.  -22.4   -776.2    +1.1   0         n/a  17,130      56,991
grade-1 (place-g2)  sign-off    +24.8   0         +0.5   0         0    16,968      54,448
grade-1 (grade-3)   ECO         failed  n/a       -434   0         n/a  n/a         n/a
grade-1 (grade-4)   sign-off    +26.2   0         +7.2   0         0    16,993      55,158
grade-1 (trial-1)   GDS         +16.7   0         -1.0   0         0    16,990      55,114
grade-1 (grade-5)   sign-off    +19.3   0         +7.3   0         0    16,992      55,140
release-1.2         sign-off    +19.3   0         +7.3   0         0    16,992      55,140
power-1             power       n/a     n/a       n/a    n/a       n/a  n/a         n/a
low-power-1 (tr-1)  tree        -84.5   -2,379    +8.2   n/a       n/a  n/a         51,414
low-power-1 (tr-2)  global rt.  +17.2   0         +2.5   0         n/a  n/a         51,237
low-power-1 (tr-3)  global rt.  +12.2   0         -15.6  0         n/a  n/a         n/a
low-power-1 (lp-1)  sign-off    +23.9   0         +6.5   0         0    16,763      52,916
low-power-1 (lp-2)  GDS         n/a     n/a       n/a    0         n/a  n/a         n/a
low-power-1 (lp-3)  sign-off    +22.7   0         +7.9   0         0    16,693      52,498
release-1.3         sign-off    +22.7   0         +7.9   0         0    16,693      52,498
power-2             power       n/a     n/a       n/a    n/a       n/a  n/a         n/a
xprop-1             simulation  n/a     n/a       n/a    n/a       n/a  n/a         n/a
grade-low-power-1   placement   0       0         -13.2  15        n/a  n/a         53,150
(place-1)
grade-low-power-1   tree        +22.0   0         +8.5   n/a       n/a  n/a         54,190
(glp-1)
grade-low-power-1   sign-off    +25.6   0         +7.4   0         0    16,911      54,534
(glp-2)
grade-low-power-1   tree        +18.5   0         +8.5   n/a       n/a  n/a         54,396
(glp-3)
release-1.4         sign-off    +25.6   0         +7.4   0         0    16,911      54,534
xcheck-2            simulation  n/a     n/a       n/a    n/a       n/a  n/a         n/a
hold-2 (glp-nh)     sign-off    +26.0   0         +7.2   0         n/a  16,903      54,001
hold-2 (lp-nh)      sign-off    +29.7   0         +4.4   0         n/a  16,738      52,373
seed-1 (seed 2)     global rt.  +10.1   0         +2.7   0         n/a  16,652      51,986
bench-2             simulation  n/a     n/a       n/a    n/a       n/a  n/a         n/a
release-1.5         sign-off    +25.6   0         +7.4   0         0    16,911      54,534
spares-1 (sp-1)     global rt.  +16.0   0         -4.7   1         n/a  17,038      55,359
spares-1 (sp-2)     tree        +22.4   0         +8.4   n/a       n/a  n/a         56,052
spares-1 (sp-3)     sign-off    +25.1   0         +7.1   0         0    17,094      55,823
spares-1 (sp-4)     sign-off    +25.1   0         +7.1   0         0    17,094      55,823
release-1.6         sign-off    +25.1   0         +7.1   0         0    17,094      55,823
stop-event-1        sign-off    +25.1   0         +7.1   0         0    17,094      55,823
packed-1 (pk-1)     global rt.  +22.0   0         -6.1   0         n/a  15,678      55,912
packed-1 (pk-2)     sign-off    +29.6   0         +5.1   0         0    15,654      56,047
packed-1 (pk-3)     tree        +5.5    0         +8.8   n/a       n/a  n/a         n/a
packed-1 (pk-4)     tree        failed  n/a       n/a    n/a       n/a  n/a         n/a
release-1.8         sign-off    +29.6   0         +5.1   0         0    15,654      56,047
reset-offsets-1     simulation  n/a     n/a       n/a    n/a       n/a  n/a         n/a
release-1.9         sign-off    +29.6   0         +5.1   0         0    15,654      56,047
==================  ==========  ======  ========  =====  ========  ===  ==========  ======

At synthesis, WNS and TNS are timed with ideal clocks and wires by fan-out,
before any repair. Area and cells include the nine SRAMs (8,483.1 um2 of
Liberty area).

From placement on, area is the standard-cell area of the layout plus the
SRAMs' 8,674.3 um2 of LEF area, and cells exclude taps and fill. The
sign-off rows time the extracted layout at each corner; the others are the
flow's own estimates. ``fanout-1`` and ``rtl-fix-1`` record the changes that
followed the first routed layout. ``hold-1`` records the hold repair fixed at
its causes and the ECO stage, ``route-2`` the reading of the tightest routing
spot, ``signoff-4`` the sign-off of that layout from an empty build
folder, and ``release-1.0`` the release run, which repeats it on the
release commit. ``checks-1``
records the checks of the hand-off views, each seen to fail once, and
``handoff-location-1`` the hand-off files built in two folders. ``eco-1``
records the step-scale ECO of release 1.1 on the 1.0 layout and its
sign-off (the ``cfr_step_scale`` configuration), and ``release-1.1`` its
release run, which also signs off 1.0 again. ``grade-1`` records the six
builds of the 1.25 GHz grade of release 1.2 (the ``cfr_1g25`` configuration,
timed at 800 ps), from the first placement on 1.1's floorplan to the layout
that was signed off, and ``release-1.2`` the release run, which signs off
1.0, 1.1 and the grade (its row gives the grade's figures). ``power-1``
breaks 1.1's power down and counts each SRAM's enabled cycles in the
workload, and ``low-power-1`` records the builds of the low-power part of
release 1.3 (the ``cfr_low_power`` configuration, SRAM clocks gated), from
the first tree to the layout that was signed off, and ``release-1.3`` the
release run, which signs off 1.0, 1.1, the grade and the part (its row gives
the part's figures). ``power-2`` breaks the grade's power down beside
1.1's, traces the logic share of the part's saving to the twiddle table's
read data, and estimates a low-power part at 1.25 GHz. ``xprop-1`` runs
1.1's testbench in four states and finds that no unknown read data of an
idle SRAM reaches a port, an SRAM write or a register that is used, in 1.1
or in 1.3. ``grade-low-power-1`` records the builds of the low-power 1.25 GHz
grade of release 1.4 (the ``cfr_1g25_low_power`` configuration, timed at
800 ps with the SRAM clocks gated), from the first placement to the layout
that was signed off; its placement row counts the trial route's gcells over
capacity. ``release-1.4`` is the release run, which signs off 1.0, 1.1, the
grade, the low-power part and the low-power grade (its row gives the
low-power grade's figures). ``xcheck-2`` runs the reset check from an
all-unknown start on the final netlist of each of the five parts as well as
on its synthesized netlist, and finds every control output known after
every reset. ``hold-2`` builds the low-power 1.25 GHz grade
and the low-power part with the placement stage's hold padding taken out
(scratch folders ``glp-nh`` and ``lp-nh``) and signs off their timing and
power, and ``seed-1`` places the
1.0 and 1.1 floorplan with a second global placement seed to global route;
neither changes a released build.
``bench-2`` makes the testbench pin the edge at which a symbol captures the
threshold, the iteration count and the step scale, fail an unknown AXI4-Lite
response code, and mark the pruned-stage butterflies that the other tone
sets leave out, and shows each gap closed by a planted fault in every part
that carries the logic. ``release-1.5`` is the release run of 1.5, which changes no part: it signs
off all five parts again with the planted faults and the reset check on the
final netlists (its row gives the low-power grade's figures, equal to 1.4's).
``spares-1`` records the four builds of the spare-cell part of release 1.6
(the ``cfr_1g25_low_power_spares`` configuration), from the first spare
field to build sp-4, which was signed off, and ``release-1.6`` the release
run of 1.6, which rebuilds all six configurations and gives the spare-cell
part the same hand-off files as sp-4 (its row gives that part's figures).
``stop-event-1`` records build se-1 of the STOPPED-event part of release 1.7
(the ``cfr_1g25_low_power_stop_event`` configuration), the metal-only ECO on
the 1.6 layout, whose figures equal 1.6's.
``packed-1`` records the builds of the packed part of release 1.8 (the
``cfr_1g25_low_power_packed`` configuration), whose area counts its own
7,235.2 um2 of macros: pk-1 stopped at global route on the clock-path slew,
pk-2 was signed off, and the scratch builds pk-3 and pk-4 stopped at the
tree stage on the register skew. ``stop-event-mutants`` records the
held-read fault of 1.7's review and the proofs of the three STOPPED-event
mutants that survive the bench. ``release-1.8`` is the release run of 1.8,
which rebuilds all eight configurations and gives the packed part the same
hand-off files as pk-2 (its row gives that part's figures).
``reset-offsets-1`` records the offset sweep of both resets and the planted
faults of release 1.9. ``release-1.9`` is the release run of 1.9, which
rebuilds all eight configurations to their release digests (its row gives
the packed part's figures, from its ``--release`` run).
