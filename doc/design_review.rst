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
