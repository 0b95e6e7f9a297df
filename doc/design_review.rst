Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading added three cases. Each row
gives the failing case that was shown, its severity, the fix that the
specification now carries, and the test or run that covers it. A test named
here is in the top-level bench (``tb/cfr_tb.sv``) unless another bench is
named. Every covering test and run has passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The twiddle entry rule "entry ``k << 2s``" belongs to twiddles after
       the butterfly. With twiddles ahead of it, the last IFFT stage uses
       entry 0 everywhere, and a unit tone at bin 1 is wrong at 1,020 of
       1,024 samples.
     - serious
     - Each transform has its own entry rule, and the IFFT takes the
       conjugates (specification, Transforms).
     - Model against a double-precision DFT at every bin and sample; the
       transform unit bench against the DFT and bit-exact random vectors.
   * - R2
     - With one rotation of all three buffer roles, a lone symbol is sent
       only when the next symbol fills a buffer, about 40,137 cycles later.
     - serious
     - Each buffer has its own state, and ingest, processing and drain move
       on separately (specification, Symbol buffers).
     - Run ``single``: one symbol and then idle input comes out within the
       bound; run ``workload`` at the air rate.
   * - R3
     - The cancellation vector, direction and previous gradient were carried
       between symbols, so equal symbols gave different outputs and a zero
       symbol after a peaky one came out nonzero.
     - serious
     - Every symbol starts from zero state, and iteration 1 skips its IFFT.
     - Run ``single``: the same symbol twice, and a zero symbol after a
       peaky one.
   * - R4
     - The single-port tone table without a write mask cannot take one tone
       per cycle in the gather.
     - minor
     - Indices are kept in flip-flops, and the update budget counts two table
       cycles per tone in each pass.
     - Assertion of one access per cycle at the tone table; the update length
       in the schedule.
   * - R5
     - ``s_axis_tready`` is high at the first edge at which ingest samples
       reset, so a beat is taken and lost; the AXI4-Lite slave does the same.
     - serious
     - Logic takes a registered reset, and each ready flip-flop takes the pin
       and stays low until the logic has left reset. A transfer at the first
       reset edge is discarded, as the specification says.
     - Bench assertion on every handshake at a reset edge; runs
       ``core_reset``, ``cfg_reset`` and ``reset_sweep``.
   * - R6
     - A rewritten tone clears a mask bit that another tone still needs, and
       a core reset alone cleared the mask but not the table.
     - serious
     - The mask and the index copy are rebuilt from the table at the start of
       every symbol.
     - Run ``tones``: a reload that shares butterflies, and a restart after a
       core reset alone without reloading.
   * - R7
     - A one-cycle scaler wait moves peak-pass reads into write slots of a
       single-port bank.
     - serious
     - The pass waits in whole slots of two cycles, and the wait count is
       exact (specification, Peak pass).
     - Run ``stall``: beats with three and four samples above the threshold,
       wait cycles compared with the model; bank collision assertions.
   * - R8
     - Synchronous resets miss flip-flops behind a closed clock gate.
     - serious
     - Each clock gate is held open while its domain is in reset.
     - Four-state simulation from all-X with both resets at their minimum
       lengths.
   * - R9
     - A one-cycle status pulse from ``core_clk`` is missed by ``cfg_clk``
       about half of the time.
     - serious
     - Status and event flags stay in ``core_clk`` flip-flops until cleared
       from the ``cfg_clk`` side.
     - Runs ``events`` and ``workload``: every symbol's status and interrupt.
   * - R10
     - With duplicate tone indices the pruned first stage runs four
       butterflies, and the next stage reads before they are written.
     - minor
     - The transform drains the pipeline before and after a pruned stage.
     - Model hazard check over tone sets; run ``tones`` with the duplicate
       set.
   * - R11
     - Registers exceed 32 endpoints: a twiddle bit feeds 34 partial-product
       inputs, and the buffer select reaches 640 multiplexer inputs.
     - serious
     - A budget of 31 functional loads, operands registered once per product,
       select copies in the RTL, clones from placed timing for the rest.
     - Fanout script on the signed-off netlist: worst register 32
       endpoints (``runs/signoff-2.rst``).
   * - R12
     - An own trunk with over 100 gates cannot hold 44 ps at port registers
       or 30 ps between the exchange registers of the two clocks.
     - serious
     - The tree builder balances every sink; port and exchange registers are
       ungated; skew is budgeted per register group.
     - Sign-off clock checks (port register skew 6.8 ps) and the clock
       report script (exchange registers within 30 ps at SS and FF).
   * - R13
     - Macro pins were placed on the wrong edge, and stream wires were routed
       over the buffer column on M5, which runs vertically.
     - minor
     - All pins are on the long edge; M6 crosses the column.
     - Floorplan check script; no global-route overflow
       (``runs/route-1.rst``).
   * - R14
     - The tone table's 521 pins on a 46.8 um face fill a 10 um channel to
       68% before other logic.
     - minor
     - A 20 um channel at that face, with the update unit placed in it.
     - Placement density map and no global-route overflow at that face
       (``runs/route-1.rst``).
   * - S1
     - An event clear written on ``cfg_clk`` is seen at two ``core_clk``
       edges. An event at the first edge survives, but the second edge clears
       it, so the event and its interrupt are lost.
     - serious
     - Clears travel as toggles and act at exactly one core edge
       (specification, Clocks).
     - Run ``events``: an event at each core edge around a clear.
   * - S2
     - When RUN is cleared while one symbol is processed and another is
       arriving, the plan both kept the second one waiting and processed it,
       and a table reload could then reach it.
     - serious
     - The engine is stopped only when every accepted symbol has been sent,
       and each symbol keeps the settings captured at its first beat, also
       across a configuration reset (specification, Stopping).
     - Run ``stop``.
   * - S3
     - The two clock pins were taken as aligned. A skew of 40 ps between them
       at one instance breaks hold on paths between the clocks that sign-off
       passed at zero slack.
     - serious
     - The specification allows 10 ps between the pins, adds it to the
       uncertainty of paths between the clocks, and makes it an integration
       requirement.
     - Constraints of the ``func`` mode; timing sign-off.

Release 1.1: the step-scale ECO
-------------------------------

The plan of the step-scale change was read for faults by one reviewer (rows
E1 to E3). The detailed design of the ECO (``doc/step_scale_eco.rst``:
patch, schedule, ECO stages and sign-off configuration) was then read by one
fresh reviewer before the patch was written (rows C1 to C15). Each row gives
the case, its severity, the fix and what covers it. The covering runs are
named in ``runs/eco-1.rst`` and ``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Offset 0x01C is unmapped in 1.0: a write answers SLVERR, and the 1.0
       bench probes exactly that offset. In 1.1 the write answers OKAY and
       sets the scale to 3.99994, so the probe fails and later symbols take
       four times the step.
     - medium
     - 0x01C changes from SLVERR to OKAY (specification, Changes from
       release 1.0); the bit-identical claim covers the streams and the other
       registers; the bench's unmapped probe moves to a word that stays
       unmapped.
     - Run ``registers`` of the patched bench: reset value, width,
       read-back, and the moved probe.
   * - E2
     - The timing ECO stage of 1.0 makes every resized cell movable and
       legalizes them, so an upsized start cell moves and the frozen
       placement check fails.
     - medium
     - The ECO's repair (``eco/flow/repair.tcl``) marks every start cell
       dont_touch, so that only new cells are sized and only new buffers are
       added, and legalizes with every start cell locked; it stops if a start
       cell changed.
     - Frozen check of the ECO's sign-off (placement: 0 changes).
   * - E3
     - The 1.0 stages read and write fixed file names in ``build/cfr``, so an
       ECO run there would replace the layout that 1.0's sign-off judges.
     - medium
     - The ECO builds in ``build/cfr_step_scale`` from a copy of the 1.0
       final database (``make step-scale``, ``VARIANT=step_scale``).
     - ``make signoff`` signs off 1.0 (with its record check) and then the
       ECO, whose frozen check reads the copied start.
   * - C1
     - The design called the scale load of ``word_part_q[D_PART]`` "last in
       its chain", which reads as the lowest priority. A patch mux on the old
       next state is then unequal to the RTL where ``word_load_q[4]`` and the
       end of the step division meet, a state that is never reached, and the
       register-by-register equivalence check fails there.
     - high
     - The RTL writes the scale load after the tone-word loads, so it takes
       priority, as the patch's mux does; the design says so.
     - Equivalence of the spliced netlist against the patched RTL before
       routing (``make VARIANT=step_scale splice-equiv``), and of the final
       netlist (``make equiv``, sign-off equiv).
   * - C2
     - Pointer value 3 of the new per-buffer register was undefined on read
       and write; the equivalence check compares the final netlist with the
       patched RTL's synthesis, where an X gives no freedom.
     - high
     - The read uses the threshold's selection (3 reads entry 2), and the
       write decodes 0 to 2 only, in the RTL and the patch alike.
     - As C1.
   * - C3
     - Not every changed register and its next state was listed (the read
       data, ``rresp[1]``, ``bresp[1]``), nor the reset term of each new
       select, and there was no check ahead of layout.
     - medium
     - Every changed register is a ``d``/``dnew`` pair in
       ``eco/logic/taps.tcl`` and a mux in ``eco/logic``; the spliced netlist
       is proved equal to the patched RTL before routing.
     - ``splice-equiv``; it failed on a patch whose coefficient load differs
       from the RTL only in a state never reached, and on a patch without the
       65,535 limit (``runs/eco-1.rst``).
   * - C4
     - Every leaf net near the new flip-flops already has the tree's 24
       sinks; the nearest leaf would take 35 to 50.
     - medium
     - At most 6 new sinks a leaf and 30 sinks in all, over the leaves of
       the clock's tree ahead of the clock gates, each new flip-flop beside
       the nearest sink of its leaf; the splice report lists the sinks of
       every leaf it touched. A sign-off trial with leaves chosen by unit
       showed a clock slew of 63 ps at TT, over the 60 ps limit.
     - ``make clock-report`` and the sign-off clocks check on the ECO build.
   * - C5
     - ``process_ptr[1]`` drives 25 endpoints, and the patch's selection adds
       18, over the limit of 32.
     - medium
     - The patch reads a new copy of the register (tap kind ``clone``).
     - ``make fanout`` on the ECO netlist (it failed at 43 before the copy).
   * - C6
     - A bound on added cells from the patch's size alone leaves out hold,
       slew and tap buffers.
     - medium
     - The bound is twice the patch's synthesized cell count (the patch's
       cells and one buffer or delay cell for each), set before the run.
     - Goal ``cells_added`` of the ECO's sign-off.
   * - C7
     - The fill cells under new cells cannot be named before placement, and
       a new fill run could reuse start names elsewhere.
     - medium
     - The frozen check does not count fill (seen on a trial); start fill
       goes back under its own names where its sites are free, and new fill
       takes prefixes of its own.
     - Frozen check (placement: 0 changes); finish stage: no row left
       unfilled.
   * - C8
     - The record check has no row for the new configuration, and the lock
       check does not require the ECO's configuration to include the
       specification's limits.
     - medium
     - The ECO's figures are recorded with ``--record``; a project test
       checks that both configurations include the limits.
     - Record check of the ECO's sign-off; ``tests/test_signoff_configs.py``
       (seen failing on a configuration without the include).
   * - C9
     - The new muxes and the new loads on start nets sit on paths with 29 ps
       of setup slack, which only buffers may mend.
     - medium
     - Every tapped register output gets a buffer beside the register, so
       its start net takes one small load; the scan share of a chain goes in
       next to the new flip-flops.
     - Before and after timing of the repair stage (``runs/eco-1.rst``);
       sign-off slack.
   * - C10
     - The route step held no clock wires and named no scan-enable nets.
     - low
     - Clock wires are held except the leaf nets that took new sinks and any
       net that a violation names; the stage fails on any other clock-wire
       change; the splice report names the scan-enable net of each share.
     - Route stage report (``reports/eco_route.txt``).
   * - C11
     - The bench plan missed that the scale is read at every step division,
       long after capture, and the reset cases.
     - medium
     - The ``step_scale`` run writes the register while symbols are in the
       three buffers with three scales, and the reset tests check the
       register after each reset.
     - Patched bench runs ``step_scale``, ``cfg_reset``, ``reset_sweep``;
       mutants on the patched RTL.
   * - C12
     - All 82 new ``core_clk`` flip-flops in one chain lengthen it by 6.4%.
     - low
     - Each new flip-flop goes to the nearest chain of its clock with room
       for twice an equal share.
     - ``make scan-shift`` on the ECO build with its new chain list.
   * - C13
     - Nothing checked that the start is the released layout.
     - low
     - The start is copied only if its netlist and DEF match
       ``eco/start.sha256`` (the netlist digest of release 1.0).
     - ``make step-scale``.
   * - C14
     - The stated scale costs peak reduction at low clip rates, and one
       figure was wrong (262,136, not 262,140).
     - low
     - The specification gives both scales with their figures, and how
       software tells 1.1 from 1.0.
     - Patched model tests.
   * - C15
     - The design left out the make target, the project checks on the ECO
       build, the records, the README and CI time.
     - low
     - ``make step-scale``; ``make VARIANT=step_scale checks``;
       ``runs/eco-1.rst``; README; ``ci-step-scale``.
     - ``runs/release-1.1.rst``.

Release 1.2: the 1.25 GHz grade
-------------------------------

The plan of the grade was read for faults by one reviewer (rows G1 to G4).
The detailed plan (``doc/speed_grade.rst``: budgets, SLVT rule, power and
supply, the floorplan decision from the first placement at 800 ps, the flow
changes and the sign-off configuration) was then read by one fresh reviewer
(rows R1 to R10). That review came after the first two runs of the grade
(place-g1 and place-g2 in ``runs/grade-1.rst``), which had already changed
the stitching check and put a false path on ``scan_en`` into the layout's
view; it read those changes too, and every later flow change followed it.
The covering runs are in ``runs/grade-1.rst`` and ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade keeps the slot and the M9 supply pins but draws more
       current, so a chip grid built for 1.1 plus the grade's own drop can
       pass 3% while the grade's own check passes.
     - high
     - The integration notes give the grade's own drop, its current per
       rail and the chip's share at its power; the plan says whether the
       grade meets the 1.07% that keeps 1.1's grid usable (it does, 0.60%).
     - The grade's ``ir`` check; the power table of the integration notes.
   * - G2
     - A grade-only setting in the shared floorplan or tree settings changes
       1.0's final DEF, so 1.1 can no longer start from it.
     - medium
     - Grade settings live in ``grade/`` and behind ``VARIANT=1g25`` and
       ``FLOW_SETTINGS``; every shared script change keeps its default.
     - ``make signoff`` from a clean checkout: ``eco/start.sha256`` matches,
       and ``make release-digests`` finds 22 hand-off files of 1.0 and 1.1
       equal to their release records.
   * - G3
     - The period also lives in ``design.json`` and in the sign-off modes,
       which the shared settings held without variables.
     - medium
     - The grade's copy of ``design.json`` changes only the clocks; each
       configuration has its own modes.
     - The grade's ``power`` check (workload at 0.8 ns and 1.6 ns) and
       ``sdc`` check.
   * - G4
     - 1.0's four hand-off SDC files cannot keep their 1.0 release digests.
     - low
     - Each file has its reference: 1.0's seven other files the 1.0 record,
       its SDC files the 1.0 rebuild in the 1.1 record, 1.1's files the 1.1
       record (``runs/release-digests.sha256``).
     - ``make release-digests``; ``runs/release-1.2.rst``.
   * - R1
     - The timing views are written with ``scan_en`` free, so the layout's
       false path on ``scan_en`` took its setup arcs out of the grade's
       Liberty models (198 setup arcs against 1.1's 200), and the Liberty
       check would have failed.
     - high
     - The relaxation is taken only where ``LAYOUT_STAGE`` is set, which the
       layout stages set and the views do not.
     - Both grade models have 200 setup arcs, ``scan_en`` to both clocks;
       ``make VARIANT=1g25 liberty-check`` passes.
   * - R2
     - A false path leaves the ``scan_en`` network with no setup bound at
       all, and comes close to a blanket exception.
     - medium
     - A multicycle of six ``core_clk`` or three ``cfg_clk`` cycles (4.8 ns,
       inside the 5 ns shift cycle), hold at its usual edge (``-end``).
       Proof that no mode times these paths: the functional constraints hold
       ``scan_en`` at 0 and the shift constraints at 1 by case analysis.
     - The timing ECO times the routed layout with the multicycle and fails
       on any miss; the grade's ``scan_en`` setup arc is 319 ps at SS in its
       model.
   * - R3
     - The plan gave up a drop-in supply because the mesh was taken to be
       part of the slot, and it estimated the drop by clock ratio (1.6%)
       instead of by power (1.73%).
     - medium
     - Only the M9 stripes are pins; the grade's M5, M7 and M8 straps are at
       half pitch, and the estimate is by power.
     - The grade's ``ir`` check: 1.71% with 1.1's grid, 0.60% with its own;
       ``abstract-check`` against the 1.1 abstract passes.
   * - R4
     - The integration notes were planned for the supply alone, though the
       clock arrivals, the scan chains and their inversions, every Liberty
       arc and the library names change.
     - medium
     - The integration notes describe the grade beside 1.1; the models are
       ``cfr_1g25_ss`` and ``cfr_1g25_ff`` and the pin order is
       ``cfr_1g25_pin_order.txt``.
     - The grade's hand-off set and ``check_handoff_location``; the
       integration notes' tables.
   * - R5
     - The plan claimed clock slew measured at every tree pin at each corner
       and mode, but the clock report measured slew only under a limit that
       the constraints never set, and in the functional mode alone.
     - medium
     - The clock report measures and prints the worst slew over every tree
       pin and over the flip-flops at SS and FF, in both modes (gates opened
       in shift mode); it judges against a limit only where the constraints
       give one.
     - ``make VARIANT=1g25 clock-report`` (four sessions); tests of the
       shift mode and of a limit that fails.
   * - R6
     - Nothing checked that the rewritten hand-off step kept the 1.0 and
       1.1 release digests, and the grade had no record rows.
     - low
     - ``make release-digests`` in ``make signoff``; the grade's figures
       recorded with ``--record``.
     - ``make release-digests``, seen failing on one changed digest; the
       grade's ``record`` check.
   * - R7
     - The plan cited a run record and a review section that did not yet
       exist, one figure had drifted, and the SRAM slacks were not marked as
       estimates.
     - low
     - ``runs/grade-1.rst`` and this section; the figures are from the
       named runs; estimates are marked.
     - This section and ``runs/grade-1.rst``.
   * - R8
     - The plan said the ECO repairs hold with delay cells and that the SLVT
       steps stop at 35%; the ECO uses LVT buffers and the steps fail at the
       end.
     - low
     - The plan states what the flow does.
     - ``reports/eco.txt`` of the grade; the Vt-mix check.
   * - R9
     - The timing ECO read the repository's shift constraints, not the
       grade's; the views, the clock report, the port timing and the
       floorplan check read ``flow/settings.tcl`` alone; CI ran no bench or
       equivalence of the grade.
     - low
     - The ECO reads ``SHIFT_SDC`` from the Makefile. The other scripts use
       no setting that the grade changes (grid, port buffers, ECO floor), so
       they stay as they are. CI keeps the grade to ``lock``, ``design`` and
       ``--early``; its bench and equivalence run in ``make signoff``.
     - The grade's ``reports/eco.txt`` (shift mode row);
       ``runs/release-1.2.rst``.
   * - R10
     - A new test compared each mode's clocks with the limits, which the
       sign-off command's ``sdc`` check already does.
     - low
     - The test was removed; the test that each configuration includes its
       limits stays, since the lock check reads only the configuration named
       after them.
     - ``tests/test_signoff_configs.py``.

Release 1.3: the low-power part
-------------------------------

The plan of the part was read for faults by one reviewer (rows L1 to L5).
The detailed plan (``doc/low_power.rst``: the measured power and enabled
cycles, the estimate, the gate chosen from the views, the RTL change, the
tap plan, the clock slew limit and the flow outline) and the RTL change it
holds were then read by one fresh reviewer before the patch and the flow
changes were written (rows S1 to S8). The covering runs are in
``runs/low-power-1.rst`` and ``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The existing gate (ICGx1) cannot drive an SRAM clock pin: about
       290 ps of transition into 25 fF at SS against the macro's 227 ps,
       and the flow may not resize a gate.
     - high
     - The SRAM gates are ICGx8DC, chosen in the RTL from the views
       (``scripts/gate_choice.py``: 36.2 ps and 40.9 ps into 25 fF at SS).
     - Sign-off ``electrical``; the clock report at every SRAM clock pin.
   * - L2
     - SB0 has no earlier tap, so a gate in series with its tap buffer
       would break its hold.
     - medium
     - The gate is the SRAM's tap cell: its clock input goes where the tap
       buffer went, and no buffer is added.
     - The clock report's SRAM lines (driver, arrival, hold cells) against
       1.1 (``make VARIANT=low_power sram-arrival``).
   * - L3
     - The power breakdown was wrong, and a 57 mW bound would not test the
       gating.
     - medium
     - 1.1's power measured by part and each SRAM's enabled cycles counted
       (run record power-1); bound 54.0 mW.
     - Sign-off ``power`` and its goal.
   * - L4
     - The clock-path slew limit had no value, and 60 ps fails the
       existing tree.
     - medium
     - 88 ps in both modes' constraints of the part; the tree and
       global-route stages check it, and the clock report judges every
       tree pin at SS and FF in both modes.
     - ``make VARIANT=low_power clock-report``; the check failing on a tree
       that breaks it (run record low-power-1).
   * - L5
     - The power target was not in the limits file.
     - low
     - The part's limits file (``signoff/cfr_low_power.limits.toml``)
       holds it, and the part's configuration includes that file.
     - Sign-off ``lock`` in CI.
   * - S1
     - The gate drives the long wire that 1.1's tap buffer drove to SB0
       (11.3 fF, about 1.33 kOhm in 1.1's parasitics). Timed with that
       wire, ICGx8DC gives 92.5 ps at SS, over the 88 ps limit; the plan's
       40 to 55 ps came from lumped loads without wire resistance.
     - high
     - The gated SRAM nets are routed at double width and spacing, the tap
       search keeps the gated pin's and the tapped net's slew to aims, and
       the global-route stage checks every tree pin against the limit with
       its wires.
     - Global-route stage: worst 78.7 ps at SB0; the final clock report at
       SS and FF in both modes.
   * - S2
     - The 54.0 mW bound passes a twiddle gate that never closes
       (53.66 mW) and nearly passes four open bank gates; nothing else
       shows that a gate closes.
     - medium
     - ``scripts/check_sram_gating.py`` on the part's sign-off run: each
       SRAM's clock edges in the workload equal its enabled cycles within
       0.5% of the cycles. ``make signoff`` runs it.
     - Fails on 1.1's sign-off run (every SRAM clocked in all 162,117
       cycles) and in ``tests/test_sram_checks.py``; passes on the part.
   * - S3
     - The 5 ps arrival window cannot be met by choosing a level: the
       tree is rebuilt, levels step by about 24 ps, and 1.1's arrivals came
       out of a hold search.
     - medium
     - The tree stage aims each gate at 1.1's arrival at that stage (same
       estimated wires), over the nets up the tree and three places on the
       two lowest levels; the final arrivals and hold cells are compared
       with 1.1's and a miss is listed, not hidden.
     - ``make VARIANT=low_power sram-arrival`` (see the release record for
       its result).
   * - S4
     - ``scan_en`` to the test enables of the early-clocked gates is a new
       path in the layout's view, about 85 ps short at the functional
       period with the gate's 99 ps setup.
     - medium
     - A multicycle to the 5 ns shift cycle (six ``core_clk`` cycles, hold
       at its edge, ``-end``) from ``scan_en`` to the nine SRAM gates' test
       enables, in the branch that only the layout stages take. Proof that
       no mode times these paths: the functional constraints hold
       ``scan_en`` at 0 and the shift constraints at 1 by case analysis. The
       tap search leaves the test enable out of its setup floor.
     - The timing ECO's mode rows; sign-off ``slack`` and ``exceptions``,
       which see no such exception.
   * - S5
     - The plan listed a surviving gate-open mutant in ``signoff/pending``,
       but the gate's enable is a cell connection that the mutant set does
       not change, and sign-off sets such survivors aside.
     - low
     - Paragraph dropped; S2's check covers a gate left open.
     - Sign-off ``mutants`` of the part.
   * - S6
     - The plan argued from the bench that no logic uses SRAM read data
       after an idle cycle, though the bench simulator is two-state; reset
       and scan behaviour were left unstated.
     - low
     - The argument is withdrawn: read data after an idle cycle is now the
       last word read instead of 1.1's model's unknown, and no four-state
       run over the workload was made (listed as open). The integration
       notes state what the SRAMs see in reset, idle cycles and shift, and
       that the tables must be loaded again after scan test.
     - Integration notes, section The low-power part.
   * - S7
     - ``scripts/run_bench.sh`` took cell models from ``tb/cells``, which
       holds only ICGx1, so it could not simulate the part's RTL.
     - low
     - Left as it was at first, because neither CI nor ``make signoff`` ran
       it and the sign-off bench needs no model for kit cells. The runner
       was removed after the release.
     - Sign-off ``bench`` of the part.
   * - S8
     - Small faults: 52.0 against 51.6 mW, the gate's input capacitance
       (5.75 fF at SS, 6.80 at FF), the enable budget counted from the SRAM
       pin rather than the gate's clock pin, and the source of the mean
       register arrival.
     - low
     - The plan's text is corrected.
     - ``doc/low_power.rst``.

Release 1.4: the low-power 1.25 GHz grade
-----------------------------------------

The plan of the part was read for faults by one reviewer (rows K1 to K4),
and fixed. The detailed plan (``doc/low_power_grade.rst``: 1.2's power
broken down, the logic share of 1.3's saving, the estimate, the gate and
tap plan at 800 ps, the enable budget, the clock slew limit, ``scan_en``
and the flow) was then read by one fresh reviewer before the tree stage's
changes were written (rows V1 to V12). That reviewer also ran a scratch
copy of the proposed tree stage on the part's first placement (taps 3 to
4 levels up, 2 hold cells at bank 0, register skew 23.1 ps at SS after
repair, at most 47.0 ps of estimated slew at the gates' clock pins). The
covering runs are in ``runs/grade-low-power-1.rst`` and
``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - 1.3's ``scan_en`` patch bounds only the nine gates' test enables,
       so at 800 ps the layout would time ``scan_en`` into every other
       test enable, and it edits the same lines as the grade's patch.
     - medium
     - The part takes the grade's ``scan_en`` patch alone, whose six-cycle
       bound covers the gates.
     - ``make grade-low-power-src`` from a clean copy; the part's placement
       and global-route timing with no SLVT.
   * - K2
     - A bound a little over the estimate tests neither each gate nor the
       estimate's basis, and 1.43 mW of 1.3's saving had no cause.
     - medium
     - Bound 59.0 mW as the chip's budget; the logic share traced to the
       twiddle table's read data (run record power-2); the per-SRAM
       gating check in ``make signoff``.
     - Sign-off ``power`` and its goal; ``make VARIANT=1g25_low_power
       sram-gating``, which fails on 1.2's sign-off run.
   * - K3
     - The gate-enable budget was counted from the SRAM pin and without
       uncertainty.
     - low
     - Budget restated from the gate's clock pin with the latch setup and
       the uncertainty.
     - The tree stage's enable setup at SS for every gate.
   * - K4
     - No sign-off mode times ``scan_en``, and the early gates lengthen its
       Liberty setup arc.
     - low
     - The integration notes say that ``scan_en`` must be held at 0 in
       functional mode and give its arc against 1.2's.
     - The Liberty comparison against 1.2 in the integration notes.
   * - V1
     - The plan's slew cap and fit were made for gates that drive long
       wires to the SRAM pins, not for gates beside the SRAMs behind tap
       buffers, and the tree stage's cap applies by cell type.
     - medium
     - No estimate cap for the part: its tree stage holds every tree pin,
       the gates' clock pins included, to the 80 ps limit.
     - The part's tree-stage ``clock slew:`` lines; the clock report at SS
       and FF in both modes.
   * - V2
     - A new cap in the shared tree stage would change 1.3's layout (its
       tone-table tap was kept at 151.1 ps of estimate).
     - medium
     - Every new setting of the part lives in
       ``grade_low_power/settings.tcl``; 1.3's gate-as-tap search is
       unchanged.
     - ``release-digests-low-power`` and ``release-digests-1g25`` in
       ``make signoff``.
   * - V3
     - The hold search judges each tap alone, and later taps on the same
       net take hold from earlier ones (bank 0 from 26.3 to 16.0 ps in
       the trial); the plan quoted SS figures for an FF search.
     - medium
     - After the last tap every gated SRAM's hold is measured again, and
       the search runs again from its tap for each one under the aim. A
       gated tap stops below a net whose slew it would take over the
       tapped-net aim of 75 ps (the first build of the part put seven taps
       on one trunk net at 84.2 ps). The gate costs about 19 to 22 ps at
       FF.
     - The tree stage's ``after every tap`` lines and the hold cells at
       each SRAM's inputs in the clock report.
   * - V4
     - The register-skew aim had no bound.
     - medium
     - The tree stage fails above 25 ps at SS (1.2's 21.4 ps there and a
       few ps for the taps); the record sets the extracted skew beside
       1.2's 18.8 ps.
     - The tree-stage line ``register skew``; the record of the part.
   * - V5
     - The part's settings still named 1.3's gate-as-tap method without
       aims, so its tree stage stopped.
     - medium
     - ``sram_gate_tap_buffer`` in the part's settings selects the
       buffered taps.
     - ``make grade-low-power`` reaching the hand-off files.
   * - V6
     - The double-width rule went on the gate's output, not on the long
       net from the tap buffer to the gate.
     - low
     - The rule goes on each tap buffer's output net.
     - The part's final DEF.
   * - V7
     - The estimate took the clock network down by 0.10 mW, where the
       part keeps the tap buffers and adds the gates (about +0.09 mW).
     - low
     - Estimate restated as about 56.1 mW.
     - Sign-off ``power``.
   * - V8
     - The enable budget used lp-3's gate-at-tap clock and took the
       derate off the whole budget.
     - low
     - Restated from the part's own tree stage.
     - The tree stage's enable setup at SS.
   * - V9
     - The abstract check compares pins, not the whole LEF, with 1.2's.
     - low
     - The part's abstract check also compares its LEF with 1.2's byte for
       byte.
     - ``make VARIANT=1g25_low_power abstract-check``, seen failing on an
       edited copy.
   * - V10
     - ``[frozen]`` cannot keep the macro places, and the first placement
       was not on record (15 gcells over capacity against 1.2's 2).
     - low
     - The abstract check compares the macro places with 1.2's final DEF;
       the first placement is recorded.
     - ``abstract-check``; the run record of the part.
   * - V11
     - The arrivals against 1.2 had no report.
     - low
     - ``make VARIANT=1g25_low_power sram-report`` sets each SRAM's
       arrival and hold cells, the register skew and the exchange offset
       beside 1.2's final clock reports.
     - The record of the part.
   * - V12
     - The plan cited records and review items that did not yet exist and
       two figures loosely (9,060 registers; +14.7 ps across two
       layouts).
     - low
     - References made good; figures corrected.
     - This section; the plan.

Release 1.5: a compact outline of the low-power part
----------------------------------------------------

The plan of a compact outline of the 1.3 part was read for faults by one
reviewer and showed one high, two medium and one low fault (rows C1 to C4),
the first of which withdrew the plan, so release 1.5 changes no part.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A smaller outline of the same netlist cannot start at 53%
       utilization. 1.1's core of 157.14 x 185.76 um holds 6,797 um2 of
       synthesized cells and 8,674 um2 of macros at exactly 53%, and the
       compact core of 138 x 178 um would start the same netlist at 63%.
       The whole saving would come from a denser start, which the
       requirements fix at 53%.
     - high
     - The compact part (the 1.3 part in a smaller outline, die area at
       most 26,000 um2) is withdrawn. An outline below 1.1's needs a
       smaller netlist or smaller memories.
     - None, no part is built.
   * - C2
     - A smaller die could spend the chip grid's share of the drop. The
       plan kept 3% per rail for the macro's own drop and let the strap
       pitches open as far as that drop allows. An own drop of 2.5% passes
       sign-off, while the chip grid built for 1.1 adds about 1.2% at
       50 mW.
     - medium
     - For any later change of outline, the own drop is held to the share
       that the integration notes leave, 1.42% for 1.1's chip grid.
     - None, the plan was withdrawn.
   * - C3
     - The plan named 1.4's tap arrangement wrongly. It gave each SRAM a
       tap buffer of its own with the gate beside the SRAM and called that
       1.4's method. At SB0, where 1.1 found no earlier tap, a gate in
       series behind a tap buffer adds its own delay to the hold shortfall.
     - medium
     - For any later part with gated SRAM clocks, the plan names the
       arrangement of each SRAM from the hold search, and the record
       reports the hold cells at each SRAM's inputs.
     - None.
   * - C4
     - The example core broke the die-area goal. The recorded 1.1 die
       implies a core margin of about 2.29 um, not 2.16 um, so the
       138 x 178 um core gives 26,033 um2, over the 26,000 um2 goal.
     - low
     - For any later outline, the core is sized from the die-area goal and
       the margins read from the final DEF.
     - None.

Release 1.6: spare cells in the low-power 1.25 GHz grade
--------------------------------------------------------

The plan of the spare-cell part was read for faults by one reviewer, who
worked the field through the floorplan, the clock domains, scan,
equivalence, the project check and the sign-off configuration, and showed
three medium faults and one low one (rows S1 to S4). The plan was fixed for
each before the part was built. The review also corrected the plan's count
of parts (the spare-cell part is the fifth part and the sixth sign-off
configuration) and its reason for choosing 1.4, which has the least power
margin of the parts with a bound (3.15 mW, against 4.02 mW for 1.3 and
7.2 mW for 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 14 um reach fails beside the macros, and the planned check could
       not see it. SB0 and SB1 stand 12 um from the west edge with 2 um
       halos, which leaves a 10 um strip with the stream port registers. A
       lattice with columns at x = 10, 30 and 50 um puts one column on the
       halo's edge and one inside the halo, so a port register at x = 2 um
       lies about 48 um from a group. Facing banks leave narrow channels with
       the same fault. The check measured grid points to groups and passed.
     - medium
     - Groups are placed for coverage: a grid over the open area, a line of
       groups along the centre of every strip or channel narrower than the
       pitch, and groups added where a placed cell is still over 13 um from
       one. The check measures the largest distance from any placed cell to
       its nearest group, 14 um at most.
     - The spare check in the part's ``make signoff`` (reach rule), and the
       planted fault ``spare_strip_removed`` in its sign-off, which removes
       the longest strip line and fails the reach rule.
   * - S2
     - The field had almost no ``cfg_clk`` spare flip-flops. The plan gave
       ``cfg_clk`` flip-flops by region, and the registers cover about four
       groups' worth of area, while a new register bit needs a flip-flop of
       its own clock.
     - medium
     - Each group's flip-flop takes the majority clock of the functional
       registers within 14 um, and a cluster of 16 ``cfg_clk`` and 16
       ``core_clk`` spare flip-flops with two groups of gates stands at the
       register block. The documents say that a change the size of 1.1's
       still needs a new layout.
     - The spare check (cluster and flip-flop rules, each flip-flop's clock
       against the record and the record against its counts), and the
       planted fault ``spare_flop_wrong_clock``.
   * - S3
     - Equivalence and the check would fail every spare flip-flop by design.
       The RTL has no spares, so each spare flip-flop is an unmatched
       register, and a rule of tied inputs and open outputs fails every
       flip-flop, whose QN and SI are in a chain and whose CLK and SE are
       connected.
     - medium
     - Equivalence runs with ``scan_en`` at 0. Each spare flip-flop of the
       insertion record is shown unobservable in ``func`` (its QN reaches
       only scan inputs and ``scan_out``), and any other register without a
       match in the synthesized netlist fails. The check holds the gates to
       tied inputs and open outputs, and the flip-flops to D tied, SE on
       ``scan_en``, CLK on the planned clock and SI and QN in a chain of
       that clock.
     - ``make equiv`` on the part's final netlist, the equivalence check of
       the part's sign-off, and the spare check's logic and flip-flop rules
       with the planted fault ``spare_output_connected``.
   * - S4
     - The sign-off configuration had no modes. Included files cannot
       override each other, so the shared project settings leave the modes to
       each configuration, and a configuration of limits, project settings
       and ``[frozen]`` alone has none for setup, hold, port budgets or the
       clock-slew check.
     - low
     - The configuration names ``func`` and ``shift`` with the part's own
       constraint copies, as 1.4's does.
     - The part's ``signoff run``.

Release 1.7: the STOPPED event as a metal-only ECO
--------------------------------------------------

The plan of the STOPPED event was read for faults by one reviewer, who worked
the new event and interrupt through idle and mid-symbol stops, clears, table
accesses, each reset and scan shift, recomputed the spare resources, the
fanout of ``stopped``, the cross-clock timing and the nets-rerouted goal, and
showed one high, one medium and one low fault (rows E1 to E3). The plan was
fixed for each before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A term added at a register's D input bypasses its hold and reset
       logic. Read-data bit 2 holds its value while RVALID is high, so its D
       input is already the load multiplexer. With the new term ORed in after
       it, a read of ``EVENTS`` accepted with bit 2 at 0 and held by RREADY
       low changes to 1 when STOPPED rises, which breaks AXI4-Lite's stable
       read data, and equivalence fails. With ``irq``'s new term after its
       synchronous reset, ``irq`` stays high for one ``cfg_clk`` cycle into a
       cfg reset.
     - high
     - Each new term enters at the read multiplexer's output, ahead of the
       load that holds the data, or is gated by the cfg reset ahead of
       ``irq``'s register.
     - The bench test ``stop_event`` (a read of ``EVENTS`` held with RREADY
       low while the event rises), the test ``stop_event_resets`` (a cfg
       reset with the event pending and enabled), both in the run
       ``stop+stop_event+stop_event_resets``, ``make equiv`` and the
       sign-off's equivalence check on the ECO's netlist. The planted fault
       ``stop_event_held_read``, whose read data changes under a held read,
       fails the held-read case ("read response withdrawn or changed before
       it was taken") in the sign-off of 1.7 and of the packed part of 1.8.
   * - E2
     - The ECO taps a copy of ``stopped`` while the RTL patch reads
       ``stopped``. A register-matched proof treats both as free registers,
       so in the unreachable state ``stopped`` = 1, ``tone_stopped`` = 0 the
       reference sets the event and the ECO does not, and equivalence fails.
     - medium
     - The copy is chosen from the fanout report first
       (``twiddle_stopped``, 20 endpoints in 1.6), and the RTL patch reads
       that copy through a new input of the register block. An assertion
       holds the copy equal to ``stopped`` at every core edge.
     - ``make equiv`` on the connected netlist before routing and on the
       final netlist, and the sign-off's equivalence check.
   * - E3
     - The event is set one core edge after STOPPED rises, not at that
       edge. The rise is seen against a register of the previous
       ``stopped``. A clear that reaches the event at that next edge leaves
       the bit set, while a bench written to the plan's wording expects it
       clear, and ``irq`` rises one core cycle later than such a bench
       expects when the rise is on a core edge between two ``cfg_clk``
       edges.
     - low
     - The specification sets the event at the core edge that follows the
       rise and applies the clear rule at that edge, and gives ``irq``'s
       timing for both phases.
     - The bench test ``stop_event`` (a clear swept across the set edge, and
       ``irq`` for rises on both phases of ``cfg_clk``), and the planted
       faults ``stop_event_clear_wins`` and ``stop_event_rise_edge`` in the
       part's sign-off.

Release 1.8: the packed part
----------------------------

A compact outline of the 1.7 part was planned first. Its review showed one
high, one medium and two low faults (rows D1 to D4), and the first of them
withdrew the plan, as C1 did in release 1.5. The packed part takes its
place and recovers the area in smaller tone and twiddle memories. Its plan
was reviewed in turn, showed two high and three medium faults (rows P1 to
P5), and was fixed for each. Each check or run in the last column passed
on build pk-2 (``runs/packed-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The same netlist in a smaller outline cannot start at 53%
       utilization. The 1.0 core of 29,280.6 um2 leaves
       0.53 x 29,280.6 - 8,674 = 6,845 um2 to the cells at the start, and a
       core of about 24,600 um2 would start the same cells and macros at
       (6,845 + 8,674) / 24,600 = 63%.
     - high
     - The compact outline is withdrawn. The area comes from smaller
       memories, and the outline is derived again at 53%.
     - The floorplan check of the packed part, which reports its starting
       utilization.
   * - D2
     - The plan let the macro's own drop grow from 1.07% to 3%. The
       integration notes hold the 1.7 part's own drop to 1.07%, which keeps
       a chip grid built for 1.1 usable, and a denser core raises the drop.
     - medium
     - A new outline keeps its own drop at 1.07% or below, and the
       integration notes give its current for each rail.
     - The project's drop figure in the packed part's run record.
   * - D3
     - The corners in the plan were those of the core, not of the die. SB0
       and SB1 with their halos need 176.04 um of core height (652 rows),
       so the die is at least 180.4 um high.
     - low
     - Corners are computed from the core height and the 2.16 um margins
       read from the layout.
     - None, the plan was withdrawn. The floorplan document of the packed
       part derives its corners.
   * - D4
     - A square grid of spare groups at a 20 um pitch misses the 14 um
       reach. A cell at the centre of a grid square lies
       20 / sqrt(2) = 14.14 um from each of its four groups.
     - low
     - The pitch is derived from the reach (below 19.8 um for a square
       grid), with lines of groups in narrow channels as in 1.6.
     - The reach rule of the spare check on the packed part.
   * - P1
     - One clock gate cannot drive both clock pins of a register file. An
       ``ICGx8DC`` at SS with 50 fF of pin load has a 76.4 ps transition
       before any wire, against the 80 ps limit on clock paths, and about
       16 ps more delay than the tone table's clock in 1.7.
     - high
     - Each clock pin has a gate of its own, ``rclk`` enabled by
       ``ce && !we`` and ``wclk`` by ``ce && we``. The part then has 13
       gated SRAM clock pins.
     - The slew at every clock pin in the clock report at SS and FF, and
       the SRAM gating check, which must count 13 gated pins.
   * - P2
     - Packing ``cfr_sram_256x128`` in place breaks the symbol buffers. The
       same wrapper serves SB0 to SB2, and their bits 127:96 hold the
       fourth sample of each beat.
     - high
     - The twiddle table gets a new wrapper, ``cfr_sram_256x96``, and
       ``cfr_sram_256x128`` stays as in 1.7.
     - The locked bench on the part's RTL and netlists.
   * - P3
     - A planted fault in an unused field cannot be caught. No logic reads
       those fields, so a nonzero bit there changes no port, and synthesis
       removes it.
     - medium
     - The planted fault misplaces a used field in a wrapper's packing,
       which the bench must catch.
     - The planted fault ``packed_field_misplaced`` in the part's sign-off.
   * - P4
     - The power bound was claimed without an estimate, and the power of
       the new macros was not given. A macro clock pin costs about 2.69 pJ
       for each enabled edge, and a macro leaks about 0.13 mW. The 256x32's
       clock pin adds about 1.09 mW over the twiddle table's 52,480 enabled
       cycles of the workload, four gated register file pins in place of one
       add about 0.2 mW over the tone table's 9,536, and two more macros
       leak about 0.26 mW. That puts about 1.5 mW on 1.7's 56.24 mW, about
       57.8 mW against the 59.0 mW bound.
     - medium
     - The plan states the estimate, and the run record reports power by
       share against 1.7. The limits give the four new macros the 6.68 mW
       of the two tables that they replace, split by word width (2.97 mW
       for the 256x64, 1.48 mW for the 256x32 and 1.115 mW for each
       register file). Neither the drop nor the power figure is relaxed.
     - The power and drop checks of the part's sign-off.
   * - P5
     - The project's own checks find the macros by the fakeram name, by
       ``ce_in`` pins or by a count of nine. These are the GDS merge, the
       scan chain trace, the fanout check, the Vt-mix check, the SRAM
       gating check and the SRAM bindings of the four-state run. The
       register files would stop some of them and drop silently out of
       the others.
     - medium
     - Every such script takes the part's macro list from the flow
       settings, with the register file's pin names.
     - Each of these checks on the part's final layout, which must see
       eleven macros and 13 gated clock pins, and the four-state run, which
       must name both new tables.

Release 1.9: both resets together
---------------------------------

Release 1.9 changes no part. Its plan adds the cases of both resets together
to the testbench of every part. The review worked both resets through the
plan cycle by cycle at every offset, with a table access in flight. Below, d
is the first core edge that samples ``core_rst_n`` low minus the first core
edge at which the cfg side samples ``cfg_rst_n`` low, in core cycles. It
showed two high and three medium faults (rows T1 to T5), and the plan was
fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan put the window case in the wrong place. With RUN set and
       the engine idle at d = -8, the core side leaves its reset while
       ``run`` is still high, STOPPED falls, rises again at C0 + 4 and sets
       ``EVENTS.STOPPED`` at C0 + 5 with no traffic at all. Beats taken at
       d = -8 and -7 wait in the skid buffer for the next RUN, and a symbol
       starts in the window only for d <= -9, with the settings from before
       the cfg reset.
     - high
     - The specification gives the outcome by offset, and the interface
       document's rule for both resets follows it.
     - The offset sweep of the testbench on 1.7 and 1.8, which checks the
       event at each offset.
   * - T2
     - Outcomes keyed to an ordering of edges miss a one-cycle shift. In the
       ordering core falls, cfg falls, core rises, cfg rises (d = -8 to -2)
       the event is set at d = -8 and not at d = -6, so a rule per ordering
       must allow both and cannot catch a fault that moves it. The fault
       first named, a core-side copy of RUN left out of the core reset, has
       no logic to live in, since the sequencer reads the cfg flop ``run``.
     - high
     - An exact table over d, checked at every offset, and a planted fault
       in logic that exists (``accept_reset_lost``, which sets the event at
       d = -6 alone), shown to pass the 1.8 testbench.
     - The fault in the sign-off of 1.7 and 1.8, and its runs on the 1.8
       and 1.9 testbenches.
   * - T3
     - The 1.8 testbench already catches the planned ``irq`` fault on 1.7
       and 1.8. Its STOPPED-event cases fail when ``irq`` is high at C0 + 2
       with FRAMING and STOPPED pending and enabled, so a fault that clears
       ``irq`` one ``cfg_clk`` cycle late cannot pass the old testbench
       there.
     - medium
     - The fault (``irq_late_at_cfg_reset``) is planted in the sign-off of
       1.0 to 1.6, whose testbench checked ``irq`` only after the reset, and
       the check moves into the common testbench and the four-state reset
       check.
     - The fault in the sign-off of 1.0 to 1.6, and its runs on the 1.8 and
       1.9 testbenches.
   * - T4
     - The sweep could not reach nested orderings or the access after the
       first reset ends. Both minimum lengths are 8 core cycles, so one
       reset never lies inside the other, an access made after both resets
       never meets the core still in reset, and the existing cases empty
       the stream source at the reset.
     - medium
     - Two more length pairs (cfg 8 ``cfg_clk`` with core 8 ``core_clk``,
       core 16 ``core_clk`` with cfg 4 ``cfg_clk``), a beat held valid from
       the end of the core reset and a ``TONE`` read at the end of the cfg
       reset at every offset, d = -10 to -5 crossed with every start state,
       and ITERATIONS 0 after the resets.
     - The offset sweep, with its cases counted in the run record.
   * - T5
     - Both resets over a table transfer contradict the documents. A
       ``TONE`` write raised at cfg edge W, with ``core_rst_n`` sampled low
       at W and ``cfg_rst_n`` at W + 2, is refused by the core at W + 1 and
       its BVALID is held low by the cfg reset: no response and no effect,
       where the table promised the write's effect in one row and SLVERR in
       another.
     - medium
     - A both-resets row in the table of the interface document (Table
       accesses), and the offset sweep nested inside the testbench's
       tone-transfer check.
     - The nested sweep in the testbench's reset run.
