Release 1.1: the step-scale ECO
================================

Release 1.0 is signed off and its layout stands in the chip floorplan. Release
1.1 adds a step scale for the conjugate-gradient update, made as a functional
ECO on the 1.0 final database: the netlist and the metal change, the outline,
pins and pin order do not, and no 1.0 cell moves. This page is the detailed
design of the change. It was reviewed before the patch was written (Design
review, section Release 1.1), and it now describes the change as built; the
runs are in ``runs/eco-1.rst``.

Function
--------

``STEP_SCALE`` at offset 0x01C (word 7), RW, reset 0x4000. Bits 15:0 hold the
scale ``s``, unsigned Q2.14; bits 31:16 read zero. Offset 0x01C answers OKAY
where 1.0 answered SLVERR.

Each symbol captures ``s`` at its first beat, with ``THRESHOLD`` and
``ITERATIONS``, through the same two-stage delay and per-buffer registers,
and keeps it until its output pass. The update then uses

.. code-block:: text

   mu_s = min(rnd(mu * s, 14), 65535)
   C[t] = sat(C_prev[t] - rnd(mu_s * d[t], 14), 18)

``beta``, the direction and the divider are unchanged. At ``s`` = 0x4000,
``rnd(mu * 16384, 14) = mu`` for every 16-bit ``mu``, so both streams and
every other register are bit-identical to 1.0. At ``s`` = 0 the cancellation
stays zero and each output sample equals its input sample.

RTL change
----------

Four files change; the patch is ``eco/patch/rtl.patch`` against ``rtl/``.

``cfr_registers``
  ``STEP_SCALE = 10'h007`` joins the write and read decodes (``write_mapped``,
  ``read_mapped``), a 16-bit register ``step_scale`` resets to 0x4000 with the
  other settings under ``cfg_reset_n_q``, and ``read_value[15:0]`` returns it.
  New output ``step_scale``.

``cfr_sequencer``
  ``step_scale_delayed[1:0]`` follows ``threshold_delayed``, and
  ``buffer_step_scale[2:0]`` is written beside ``buffer_threshold`` when
  ``symbol_first`` is high, at ``ingest_ptr`` 0 to 2. New output
  ``update_scale`` is ``buffer_step_scale`` selected by ``process_ptr``
  through the threshold's selection function (pointer value 3 reads entry
  2); it is combinational, since the pointer holds still while its buffer is
  processed and the value is read only in the update.

``cfr_gradient``
  New input ``step_scale``. The product takes the update's existing
  multiplier (``scaled_re_q = rnd(d_re * coefficient_q[0], 14)``) in the
  bank-clear wait:

  ======  ===============================================================
  Edge    Action
  ======  ===============================================================
  k       MU division done (``scale_load = state_q == MU && divide_done``):
          ``coefficient_q <= mu`` as in 1.0, and ``word_part_q[D_PART] <=
          {2'b00, s}``; ``scale_q[0]`` set
  k+1     ``scaled_re_q <= rnd(s * mu, 14)`` (the multiplier runs every
          cycle); ``scale_q[1]`` set
  k+2     ``coefficient_q[0], coefficient_q[1] <= min(scaled_re_q, 65535)``
  ======  ===============================================================

  The load of ``coefficient_q`` by ``scale_q[1]`` comes first in its
  if-chain, and the load of ``word_part_q[D_PART]`` by ``scale_load`` is
  written after the tone-word loads, so that both take priority over the old
  loads and each new next-state function is the old one under a mux, in
  every state, reachable or not. ``scaled_re_q`` is never negative here (``s`` and ``mu`` are
  unsigned) and reaches at most ``rnd(65535 * 65535, 14)`` = 262,136, which
  fits its 20 bits; bits 19:16 set means saturate to 0xFFFF.

  ``scale_q`` has the control registers' reset. An assertion holds that
  ``scale_q`` is only ever set in ``CLEAR_WAIT``.

``cfr``
  Wires ``step_scale`` from the registers to the sequencer, and
  ``update_scale`` from the sequencer to the gradient.

Schedule
--------

No cycle is added. The bank clear (256 cycles) starts at the last gather read
and outlasts the ratio division, the direction pass and the step division in
every iteration (the coverage exclusion on ``state_q <= cleared_q ? STEP :
CLEAR_WAIT`` records this for 1.0), so the MU division always ends in front
of at least 70 cycles of ``CLEAR_WAIT``; the product needs two. Even with the
clear finished, the first tone word of ``STEP`` reaches the multiplier four
edges after the state changes, after ``coefficient_q`` holds ``mu_s``. The
six iterations and the output pass keep the 1.0 count of 33,288 cycles a
symbol (limit 39,000).

The ``STEP`` pass still multiplies ``d[t]`` by ``coefficient_q``, now ``mu_s``:
the 1.0 datapath is reused unchanged.

Model, specification and the stated scale
-----------------------------------------

``model/cfr_model.py`` takes ``scale`` (default 0x4000) in ``update`` and
``process_symbol``; its tests add the identity at 0x4000, the zero
cancellation at 0 and the saturation at 0xFFFF. The patch is
``eco/patch/model.patch``.

The high-clip case: the four workload symbols of the bench with the
threshold set so that 37.5% of their samples lie above it (0x1FBC), six
iterations. The model grows every symbol's peak at 1.0 (by 24,075 to 25,375)
and at every scale down to 0x1400; at 0x1000 two symbols still grow. From
0x0F00 down none grows, and at 0x0C00 (0.1875) the worst symbol's peak falls
by 990. The specification states 0x0C00 for thresholds with up to 37.5% of
samples above.

Changed and new registers
-------------------------

Each changed register's new next state is its old one under a mux, with the
condition below taking priority; the reset term is part of each condition.

- ``u_registers.s_axil_rdata[15:0]``: ``step_scale`` when ``cfg_reset_n_q &&
  ar_held && !read_started && read_address == 7``, else the old next state.
- ``u_registers.s_axil_rresp[1]``: 0 (OKAY) under the same condition.
- ``u_registers.s_axil_bresp[1]``: 0 (OKAY) when ``cfg_reset_n_q && aw_held
  && w_held && !write_started && write_address == 7``.
- ``u_gradient.word_part_q[4]``: ``{2'b00, s}`` when ``state_q == MU`` and the
  divider's ``done``.
- ``u_gradient.coefficient_q[0]`` and ``[1]``: when ``scale_q[1]``, 0xFFFF if
  any of ``scaled_re_q[19:16]`` is set, else ``scaled_re_q[15:0]``.

New registers: ``u_registers.step_scale`` (16, ``cfg_clk``, reset 0x4000 by
``cfg_reset_n_q``, written at word 7), ``u_sequencer.step_scale_delayed`` (2
x 16), ``u_sequencer.buffer_step_scale`` (3 x 16, written at ``ingest_ptr``
0 to 2 when ``symbol_first``), ``u_gradient.scale_q`` (2, control reset), and
a copy of ``u_sequencer.process_ptr[1]`` for the patch's selection, so that
the register keeps its fanout of 25 (the limit is 32).

Bench
-----

The bench patch (``eco/patch/tb.patch``, ``eco/patch/design.patch``) was
written from the specification by an author other than the RTL's. It keeps
every 1.0 test. The sign-off command allows twelve runs and 1.0 has twelve,
so ``reset_sweep`` and ``events`` share the run ``reset_sweep+events`` (one
after the other, with both resets between), and the freed slot runs
``step_scale``:

- ``registers``: the unmapped probe moves from 0x01C to 0x054; the register's
  reset value, width (all ones read back as 0x0000FFFF), read-back and OKAY
  answers.
- ``reset_sweep``: a random scale survives a core reset and returns to 0x4000
  after a configuration reset; ``cfg_reset``: the symbols in flight at a
  configuration reset keep the scale they captured.
- ``step_scale``: ``s`` = 0 (output equals input), ``s`` = 0xFFFF against the
  model with the 65,535 limit reached, writes while symbols are in the three
  buffers with three scales, and the high-clip case at 0x0C00, which prints
  ``FIGURE high_clip_growth N``, the worst symbol's output peak minus its
  input peak, from the beats the design returned.

Expected data come from the patched model, in ``eco/cases/`` with their
generator ``eco/gen_cases.py``.

ECO implementation
------------------

The patch's logic between existing register pins is small, so it is written
as three patch modules in ``eco/logic/cfr_step_scale_patch.sv`` (registers,
sequencer and gradient part), each of which takes the QN of the registers it
reads and the old D net of each register it changes, and gives the new D
nets and the new registers. Synthesis maps them with the flow's script,
library and bars (412 cells, 98 of them flip-flops); that netlist is the
patch. ``eco/logic/taps.tcl`` ties every port of the patch to the layout by
register name. The equivalence check of the spliced and of the final netlist
against the patched RTL proves that patch modules and RTL patch agree.

``make step-scale`` builds release 1.0 in ``build/cfr`` (or finds it built)
and then the ECO in ``build/cfr_step_scale`` (``VARIANT=step_scale``,
``eco/eco.mk``):

#. ``src/``: a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/cases`` and
   ``design.json`` with the patches applied (``eco/make_copy.py``). The
   patched RTL's synthesis (``1_synth.v``) is the equivalence reference, and
   its register names name the new flip-flops.
#. ``0_start.odb``, ``0_start.def``: the 1.0 final database and DEF, copied
   only if the netlist and DEF match ``eco/start.sha256``.
#. ``eco/flow/splice.tcl`` (``1_splice.odb``): finds each tapped and changed
   register by name; adds the patch's cells, the copy of ``process_ptr[1]``
   and a buffer beside each tapped register, whose start net then takes one
   small load; moves each changed register's D pin to the patch; places each
   new cell at the mean of its connections and legalizes with every start
   cell locked and the fill taken out; clocks each new flip-flop from the
   leaf net of its clock's tree (ahead of any clock gate) that has a sink
   nearest to it, at most 6 new and 30 sinks a leaf, and moves the flip-flop
   beside that sink; stitches the new flip-flops into the nearest chains of
   their clock, twice an equal share at most a chain; puts the start fill
   back under its own names where its sites are free and fills the gaps.
   No start cell moves, changes or goes, fill aside.
#. ``1_splice.proved``: the spliced netlist against the patched RTL, with
   the project's equivalence run.
#. ``eco/flow/route.tcl`` (``2_route.odb``): incremental global and detailed
   route of the nets whose pins changed, with every other clock wire held;
   nets that a violation names are routed again too, twice at most; the
   stage fails on any other clock-wire change.
#. ``eco/flow/repair.tcl`` (``8_eco.odb``): extraction and timing of both
   modes at SS and FF; slew and capacitance repair, setup repair and hold
   repair with every start cell dont_touch and locked, so that only new
   cells are sized and only new buffers are added; incremental route of the
   changed nets.
#. The 1.0 finish, GDS, views and hand-off steps run unchanged on the ECO
   folder.

Sign-off configuration
----------------------

``signoff/cfr_step_scale.toml`` includes the specification's limits and the
shared project settings (``signoff/cfr.project.toml``), points ``design`` at
the patched copy's ``design.json``, ``files.synth`` at the patched synthesis
and the layout at the ECO folder, and adds:

- ``[frozen]``: start ``build/cfr_step_scale/0_start.def`` (the sign-off
  command's layout tool reads a DEF, not the router's newer database); keep
  ports, pins, pin order, outline and placement, with no exception.
- goals: ``bench_high_clip_growth`` at most 0; ``cells_added`` at most 824,
  twice the patch's synthesized size.
- mutants and coverage on the patched RTL with the patched bench.

``make signoff`` builds and signs off 1.0, then the ECO, and fails if either
fails. CI runs the patched model's tests and the ECO configuration's
``lock,design,bench`` on the patched copy (``ci-step-scale``).
