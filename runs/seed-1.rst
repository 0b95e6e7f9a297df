seed-1: a second placement seed on the 1.0 and 1.1 floorplan, to global route
=============================================================================

Release 1.1 is an ECO on the placed and routed 1.0 macro, so its floorplan
and its placement are those of release 1.0 (``build/cfr``, global placement
seed 1). This run places the same synthesized netlist on the same floorplan
and power grid with global placement seed 2 and takes it through the tree
stage to global route. Nothing else changed: ``runs/settings/seed_2.tcl``
sets ``place_seed 2`` on top of the flow's settings, and the scratch build
folder ``build/seed-2`` started from copies of 1.0's ``1_synth.v``,
``2_floorplan.odb`` and ``3_power.odb``::

    make BUILD_DIR=build/seed-2 FLOW_SETTINGS=runs/settings/seed_2.tcl THREADS=8 \
        -o build/seed-2/1_synth.v -o build/seed-2/2_floorplan.odb -o build/seed-2/3_power.odb \
        build/seed-2/7_groute.odb

Both seeds were run at eight threads. Seed 1's figures are from the stage
logs of the 1.0 build that ``make signoff`` rebuilds to its release digests
(its ``cfr.gds`` has the SHA-256 of the release record).

Results
-------

Times are in ps at SS, hold at FF. The global-route overflow is counted
after the router's last pass.

==========================================  =============  =============
Figure                                      Seed 1         Seed 2
==========================================  =============  =============
global placement overflow at its end        0.0998         0.0996
global placement wire length (HPWL, um)     284,144        280,808
placement, WNS / TNS before repair          -50.9 / -850   -6.0 / -9.4
placement, after repair                     0 / 0          0 / 0
placement trial route, gcells over          1              5
tree stage, setup / hold after repair       +2.6 / +8.0    +11.6 / +8.0
global route, overflow (tracks, edges)      0, 0           0, 0
global route, WNS / TNS before its repair   -9.1 / -24.6   +10.1 / 0
global route, WNS / TNS after its repair    +26.3 / 0      +10.1 / 0
global route, hold                          +2.1           +2.7
cells at global route                       51,523         51,986
cell area at global route (um2)             7,950.3        7,978.0
==========================================  =============  =============

The second seed reaches global route with no overflow and no failing
endpoint, as the first does. Its placement starts far closer to the clock
(-6.0 ps against -50.9 ps before repair), and the global route meets timing
without repair, so the global-route stage adds no cell. Seed 1 misses by
9.1 ps at global route and its repair then gains 35 ps, which the second
seed, already met, does not ask for; its final slack at global route is
therefore 16.2 ps lower. The second seed's trial route at placement finds
five gcell edges one track over the flow's reserve against one, and none is
left at global route in either. The tightest spot of seed 1, east of the
pin face of symbol buffer 1 (``runs/route-2.rst``), was not examined for
seed 2.

What was not run
----------------

The second seed was not routed in detail, extracted or signed off, so its
final slack, hold cells, power and DRC are not known. One further seed was
not tried, so two placements give no spread. The released layouts are not
changed by this run: whether to adopt a second seed is left to the next job
on a part.
