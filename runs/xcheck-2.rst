xcheck-2: reset from X on the final netlists
============================================

The reset check starts a netlist of the engine from an all-unknown state
with every input idle and known, applies both resets, then each reset alone,
and samples the outputs at every falling ``core_clk`` edge during and after
each reset. It fails if a judged output is unknown at any sample. Until now
it ran only on the synthesized netlist. On a final netlist it failed in every
part, and only on ``scan_out``, because the flip-flops are swapped to scan
cells and stitched into chains after synthesis.

The check now runs on the final netlist as well (``make xcheck-final``), and
``make signoff`` runs it for all five parts after ``xcheck``. Every control
output is known after every reset in all ten netlists. There is no finding.

What is judged
--------------

``make xcheck`` reads ``1_synth.v`` and ``make xcheck-final`` reads
``9_final.v`` of the part that ``VARIANT`` selects, each with a work folder
of its own (``checks/xcheck`` and ``checks/xcheck_final``). The final target
has no prerequisite, so that it never starts a layout stage. It fails when
the netlist is missing.

===========  ======================  ===========  ===========  ===========================
Group        Outputs                 Synthesized  Final        Reason
===========  ======================  ===========  ===========  ===========================
control      ``s_axis_tready``,      judged       judged       control outputs
             ``m_axis_tvalid``,
             ``m_axis_tlast``, the
             AXI4-Lite ready and
             valid outputs,
             ``s_axil_bresp``,
             ``s_axil_rresp``,
             ``irq``
scan         ``scan_out``            judged       left out     tied low in the RTL, and in
                                                               the final netlist driven by
                                                               the last flip-flop of each
                                                               chain
stream data  ``m_axis_tdata``        left out     left out     data that ``m_axis_tvalid``
                                                               qualifies, with no reset in
                                                               the RTL
read data    ``s_axil_rdata``        left out     left out     data that ``s_axil_rvalid``
                                                               qualifies
===========  ======================  ===========  ===========  ===========================

``s_axil_rdata`` is cleared by the registered configuration reset, and every
run shows it known (0 of 32 bits unknown after both resets), but AXI4-Lite
does not require it, so it is reported and not judged. ``m_axis_tdata`` is
unknown in all 128 bits after reset in every netlist, as expected. The check
prints each left-out output with its reason before the simulation, and its
result line names both lists. The testbench leaves ``scan_out`` out when it
is given ``+scan_chains_stitched``, which only the final target passes.

Results
-------

Each run was made with ``make xcheck-final VARIANT=...`` and ``make xcheck
VARIANT=...`` from the project root. No stage was remade. The synthesis
stamps of all five parts matched their inputs before the runs, and no run
printed a synthesis line. Times are wall times of the whole make call,
including the cell models.

============================  ======  =========  ======  ==========  ============
Part                          Final   Final (s)  Synth.  Synth. (s)  ``scan_out``
                                                                     after reset
============================  ======  =========  ======  ==========  ============
``cfr`` (1.0)                 PASS    2.6        PASS    2.4         ``1xxxxxxx``
``cfr_step_scale`` (1.1)      PASS    2.3        PASS    2.3         ``1xxxxxxx``
``cfr_1g25`` (1.2)            PASS    2.3        PASS    2.5         ``xxxxxxxx``
``cfr_low_power`` (1.3)       PASS    2.5        PASS    2.5         ``1xxxxxxx``
``cfr_1g25_low_power`` (1.4)  PASS    3.1        PASS    2.7         ``xxxxxxxx``
============================  ======  =========  ======  ==========  ============

The five final runs end on the same line, and so do the five synthesized
runs::

   xcheck: PASS, known after every reset: s_axis_tready m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rresp irq, left out: m_axis_tdata s_axil_rdata scan_out
   xcheck: PASS, known after every reset: s_axis_tready m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rresp irq scan_out, left out: m_axis_tdata s_axil_rdata

The last column gives ``scan_out`` of the final netlist, bit 7 first. On
the synthesized netlists it reads ``00000000``.

The chain ends
--------------

Chains 0 to 6 end on flip-flops without reset in every part (the
scaler and gradient registers such as ``u_gradient.index_q``), so those seven bits stay
unknown until the chain is shifted. Chain 7 ends on a register of the
configuration side that differs between parts, and in three parts it has a
reset, so ``scan_out[7]`` is known there.

=======================  ============================================  ===============
Part                     Last flip-flop of chain 7                     ``scan_out[7]``
=======================  ============================================  ===============
1.0, 1.1                 ``u_registers.irq``                           1
1.2                      ``u_registers.table_tone``                    unknown
1.3                      ``u_registers.s_axil_rdata[11]``              1
1.4                      ``u_registers.write_data[30]``                unknown
=======================  ============================================  ===============

Because the last flip-flop of a chain is chosen by the layout, the check
leaves all of ``scan_out`` out of the final netlist rather than judging the
bits that happen to be known. ``make scan-shift`` covers the chains
themselves.

The check seen to fail
----------------------

``tests/faults/plant_lost_reset.py`` traces an output port back through its
buffers and inverters to the flip-flop that drives it, and feeds that
flip-flop its own state in place of its D input, so that the reset never
reaches it. With every input idle the flip-flop of ``m_axis_tlast`` only
holds its value after reset (its load enable stays low), so the plant acts
like a lost reset there. A copy of 1.0's final netlist was planted and
checked::

   python3 tests/faults/plant_lost_reset.py build/cfr/9_final.v build/hx-xcheck/plant/9_final.v --port m_axis_tlast
   make xcheck-final XCHECK_FINAL_NETLIST=build/hx-xcheck/plant/9_final.v XCHECK_FINAL_DIR=build/hx-xcheck/plant/work

::

   plant: m_axis_tlast <- BUFx2_ASAP7_75t_L output321 <- INVx1_ASAP7_75t_L \u_drain._1940_ <- SDFHx1_ASAP7_75t_L \u_drain.m_axis_tlast$_DFFE_PP_
   xcheck: both resets, cycle 0: unknown: m_axis_tlast
   xcheck: unknown after reset: m_axis_tlast
   xcheck: FAIL (exit 1): xcheck: 0 passed, 5 failed, unknown after reset: m_axis_tlast

The plant and the check took 3.5 s together. The same plant, made in place
on ``build/cfr/9_final.v`` in a copy of the project and followed by ``make
xcheck-final``, failed with the same line in 3.3 s, and the copy passed
before it was planted. ``tests/test_xcheck_final.py`` repeats both cases on
a small netlist: a chain end without reset passes when ``scan_out`` is left
out and fails when it is judged, and a planted flip-flop of
``s_axil_awready`` fails.

Not checked
-----------

- The check simulates without delays, with seed 1 and idle inputs. An
  unknown that only a transfer during reset would expose is not looked for.
- ``scan_out`` is not judged on a final netlist, so a reset fault in the
  flip-flop at a chain end (``irq`` in 1.0 and 1.1) shows only through
  ``irq`` itself.
- The plant holds the flip-flop's state, which is a lost reset only while
  the load enable is low. It does not remove the reset term from the gates
  in front of the flip-flop.
- ``make signoff`` was not run, since it rebuilds every part. The new step
  was run by its own make target, not through ``make signoff-checks``.
- ``make checks-test`` runs only ``tests/test_own_checks.py``. The new
  tests run under ``pytest tests/``.
