eco-1: the step-scale ECO on the release 1.0 layout
===================================================

What was run
------------

At commit b7fe705, with ``build/cfr`` holding the release 1.0 layout (its
``9_final.v`` and ``9_final.def`` matching ``eco/start.sha256``):

- ``make THREADS=8 step-scale``: the patched copy, its synthesis, the patch
  synthesis, splice, the equivalence check of the spliced netlist, route,
  repair, finish, GDS, views and hand-off files in ``build/cfr_step_scale``
  (2 min 12 s).
- ``signoff run signoff/cfr_step_scale.toml -j 8 --record``: ``SIGNOFF PASS
  cfr_step_scale: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record`` (record not applicable because this run wrote the ECO's
  rows of ``runs/signoff.csv``).
- ``make THREADS=8 VARIANT=step_scale equiv EQUIV_NETLIST=build/cfr_step_scale/9_final.v``:
  PASS.
- ``make THREADS=8 VARIANT=step_scale checks CLOCK_DB=... CLOCK_SPEF=...``
  on the final database: every check PASS (below).

What the ECO changed (frozen check)
-----------------------------------

The sign-off command's frozen check compared the final layout with the
copied 1.0 DEF: ports, pins, pin order, outline and placement 0 changes.

=================  ======  =====================================================
Figure             Value   Of it
=================  ======  =====================================================
cells_added        487     412 patch cells (98 flip-flops), 71 tap buffers, 1
                           copy of ``process_ptr[1]``, 3 cells of the repair
cells_removed      0
cells_resized      0       (one new cell was resized by the repair)
cells_moved        0
nets_rerouted      750     the command's count; the route stage routed 656
                           nets again and the repair 7
=================  ======  =====================================================

The goal on ``cells_added`` is 824, twice the patch's synthesized size; 487
were added. Fill and decap cells are not counted by the check: 625 start
fill cells gave their sites (621 at the splice, 4 at the repair), and new
fill took the gaps (``reports/splice.txt``, ``reports/eco_repair.txt``).
68 start registers take their next state from the patch: ``s_axil_rdata``
[15:0], ``s_axil_rresp[1]``, ``s_axil_bresp[1]``, ``word_part_q[4]`` [17:0]
and ``coefficient_q`` [1:0][15:0].

Timing before and after
-----------------------

Sign-off figures of the release 1.0 run (``runs/release-1.0.rst``) and of
this run; ps.

=============================  ========  ========  ===========================================
Figure                         1.0       1.1       Path or place in 1.1
=============================  ========  ========  ===========================================
setup, func, SS                +36.5     +29.1     ``u_gradient.state_q[2]`` to
                                                   ``u_gradient.u_divider.large_q``
setup, func, TT                          +161.2
hold, func, FF                 +6.0      +5.9      ``u_registers.table_rdata[67]`` to
                                                   ``u_gradient.mask[230]`` (SI)
hold, func, SS                 +10.5     +10.5
clock skew                     20.8      20.6
port skew                      8.8       8.7
clock slew at a sink, TT       28.4      32.7
power at the workload (mW)     68.09     68.26
static drop                    1.42 %    1.42 %
cell area (um2)                7,952.9   8,021.3
placed cells                   51,556    52,043
wire length (um)               326,320   335,411
=============================  ========  ========  ===========================================

The flow's own timer gave, in the repair stage (``reports/eco_repair.txt``):
setup +20.6 ps at SS before and after, hold -6.9 ps at FF on one endpoint
before and +8.2 ps after, and 49 pins over the slew limit before (the patch
logic as synthesized drove 32 mux selects from one inverter) and 0 after.
The worst setup path of 1.1 starts at ``state_q[2]``, whose QN now also
drives the buffer of its tap. The release 1.0 record gives no clock slew at
the sinks; the 28.4 ps is from the sign-off of 1.0 in the release run of 1.1
(``runs/release-1.1.rst``), on the same 1.0 layout.

Scan chains
-----------

=====  ========  ======  ======  ==========================================
Chain  Clock     1.0     1.1     Data at ``scan_out`` in 1.1 (inversions)
=====  ========  ======  ======  ==========================================
0      core_clk  1,282   1,282   as shifted in (1,286)
1      core_clk  1,283   1,283   inverted (1,289)
2      core_clk  1,283   1,301   inverted (1,303)
3      core_clk  1,283   1,307   inverted (1,307)
4      core_clk  1,283   1,307   inverted (1,307)
5      core_clk  1,283   1,300   as shifted in (1,300)
6      core_clk  1,283   1,283   inverted (1,283)
7      cfg_clk   234     250     as shifted in (250)
=====  ========  ======  ======  ==========================================

Inversions as ``make scan-shift`` traced them in the final netlist, which
shifted a pattern through all eight chains. The 83 new ``core_clk``
flip-flops (82 of the patch and the register copy) went to chains 2 to 5,
each within 4.3 um of the flip-flop they follow; the 16 ``cfg_clk``
flip-flops to chain 7.

Clock tree
----------

The new flip-flops hang on 21 leaf nets of the two trees ahead of the clock
gates: 16 ``core_clk`` leaves went from 24 to at most 30 sinks, and 5
``cfg_clk`` leaves from 12 to 16 sinks to at most 19. Each new flip-flop
stands within 5.2 um of a sink that its leaf had before. The register copy
shares its original's leaf. The route stage rerouted 22 clock nets, all
among the nets that the splice changed, and no other clock wire moved.

Timing models
-------------

``scripts/compare_liberty.py`` on the 1.0 and 1.1 models: of 1,178 arcs, 75
moved by more than 2 ps at SS and 57 at FF, all of them on ``cfg_clk``:

=======================================  ============  ============
Arc                                      SS (ps)       FF (ps)
=======================================  ============  ============
``cfg_clk`` minimum period               +100.4        +42.6
``scan_en`` setup to ``cfg_clk``         +22.8         +14.6
``s_axil_awaddr[2]`` setup               +15.6         +8.2
``s_axil_rdata[0]`` clock to output      +13.9         +7.2
=======================================  ============  ============

The minimum period of ``cfg_clk`` is 849.7 ps at SS against its 1,778 ps
period. ``make liberty-check`` passes on 1.1 (760 arcs of 388 ports within
2.0 ps at both corners).

Equivalence and project checks
------------------------------

- The spliced netlist against the patched RTL, before routing: PASS in 20 s.
- The final netlist against the patched RTL (``make equiv``): PASS.
- Sign-off ``equiv`` (final netlist against the patched synthesis) and
  ``rtl`` (against the patched RTL, 798 of 30,594 points on random cycles,
  as in 1.0): PASS.
- ``make VARIANT=step_scale checks``: Vt mix (0.0% SLVT), fanout (worst 32
  endpoints, limit 32), clock report at SS and FF, scan shift (8 chains),
  reset from X (5 cases), abstract (392 pins exact), hand-off constraints
  (388 ports within 0.01 ps, both modes and corners), Liberty (760 arcs
  within 2.0 ps): all PASS.
- Bench, coverage and mutants of the patched RTL in the same sign-off run:
  16 of 16 bench items, ``FIGURE high_clip_growth -990``, lines and branches
  100%, mutants 29 of 30 and 18 of 20 (the same three survivors as 1.0, all
  in 1.0 logic).

What failed on the way
----------------------

Trials ran in scratch folders from the same start; each failure changed the
stages as said.

#. A trial with a three-cell stand-in patch: the frozen check cannot read the
   router's database as its start (schema 0.139 against its 0.129), so the
   start is the copied DEF. The same trial showed that the check counts no
   fill cell (4 fill cells gave their sites, 0 placement changes).
#. First real splice, taps wired straight to the patch: setup fell from
   +24.4 to +0.5 ps at SS in the flow's timer, on ``state_q[0]``'s QN net,
   which took 3.6 fF more to a patch cell far away. Every tapped register
   output now has a buffer beside the register.
#. Scan shares of equal size per chain put new flip-flops into far chains:
   the scan wire from ``u_peak.u_scaler.g_root[3].g_carry.remainder_q[3]``
   took setup to +10.8 ps. Each chain now takes up to twice an equal share
   and the nearest chain is taken first.
#. Route: one short between a held clock wire and a new flip-flop's pin on
   M2; the stage now routes the nets that a violation names again.
#. Leaves of the sequencer's registers alone were full at 4 new and 26
   sinks; leaves of the neighbouring units then served, and ``make fanout``
   failed: ``process_ptr[1]`` drove 43 endpoints (limit 32). The patch now
   reads a copy of that register.
#. A sign-off timing trial on that build: 49 pins over the slew limit (the
   patch's select nets) and a clock slew of 63.3 ps at TT (limit 60) on two
   flip-flops clocked from a leaf 85 um away, and port skew at 15.4 ps (1.0:
   8.8 ps). The repair now runs slew and capacitance repair; leaves are taken
   from the whole tree ahead of the clock gates by the nearest sink, and each
   new flip-flop moves beside that sink.
#. Negative checks of the pre-routing equivalence: a patch whose coefficient
   load differs from the RTL only where ``scale_q`` is 11 (never reached),
   and a patch without the 65,535 limit, were each spliced and checked; the
   check failed on both (no proof within its 900 s budget; the checker found
   paired registers that differed in its runs), where the right patch proves
   in 20 s.

Open
----

- The setup slack at SS is 7.4 ps lower than 1.0's, on a start path that the
  repair may not resize.
- The bench does not catch a scale captured one cycle late (1.0 has the same
  gap for the threshold and the iteration count).
- The figure ``bench_high_clip_growth`` has not been seen positive in a
  run of the bench, since a run on wrong data stops before printing it.
