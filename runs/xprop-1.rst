xprop-1: unknown SRAM read data in the four-state testbench, release 1.1
=========================================================================

Release 1.1 clocks every SRAM in every cycle. The SRAM models return an
unknown word after each edge at which the chip enable is low (``rd_out <=
'x`` in the else branch of the clocked block of ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram7_256x34``), so the read data of 1.1 is
unknown after every idle cycle. Release 1.3 gates each SRAM clock by its chip
enable, so there the read data holds the last word. The sign-off bench runs
in two states and cannot show an unknown. This run puts the 1.1 testbench
through the simulator in four states and follows every unknown that an idle
read makes.

No unknown from an idle read reaches a port, an SRAM write, a control
register, a state machine, a counter or an accumulator, in 1.1 or in 1.3.
There is no finding.

What was run
------------

``make xprop VARIANT=step_scale`` runs ``tools/xprop.sh`` on the patched
copy of the sources in ``build/cfr_step_scale/src``. It reads the design
description as the sign-off bench check does: the same RTL, SRAM models,
testbench and protocol monitor, each of the twelve runs from the project
root with ``+period_ns=0.889`` added last, and seed 1. The clock-gate cells
take the latch models of ``tb/scan/cell_models.sh``. Three monitors under
``tb/xprop/`` are bound into the design, and none of the bench files is
changed.

=====================  =====================================================
Monitor                Checks
=====================  =====================================================
``cfr_xprop_ports``    at every falling core edge after each reset: the
                       ready, valid, ``irq`` and ``scan_out`` ports always,
                       ``m_axis_tdata`` and ``tlast`` with ``m_axis_tvalid``,
                       ``bresp`` with ``bvalid``, ``rdata`` and ``rresp``
                       with ``rvalid``
``cfr_xprop_sram``     at every SRAM clock edge: an unknown chip enable, an
                       unknown address or write enable in an access, a write
                       of a word with unknown bits, and an enabled read that
                       returns unknown bits
register sampler       every flip-flop, latch and array of the elaborated
                       design (420, 10,229 bits, written by
                       ``tb/xprop/registers.py``) at every falling core edge
                       after both resets
=====================  =====================================================

A register that is known and later unknown again fails the run unless
``tb/xprop/idle_data.txt`` lists it with the flag that gates its reader.

Results
-------

The whole workload ran (162,117 cycles, four symbols at the air rate), in
1.1 s of wall time with four threads (0.7 s without the monitors). All
twelve runs took 16 s, including the cell models and the register listing.
The high-clip case is part of the ``step_scale`` run (316,011 cycles).

::

    xprop: SRAM cfr_tb.dut.u_bank_0.u_macro.xprop_sram: 58776 reads, 64920 writes, 38419 idle edges; unknown: 0 enables, 0 addresses, 0 written words (first at cycle -1), 0 words read (first at cycle -1)
    xprop: register u_peak.symbol_q (128 bits) unknown in 145810 cycles, from 8119 to 162116, 145810 of them after it was known
    xprop: register u_transform.bank_wdata (136 bits) unknown in 109885 cycles, from 8 to 162116, 101224 of them after it was known
    xprop: ports checked in 162109 cycles, 0 unknown
    xprop: PASS 162109 cycles, 420 registers and 9 SRAMs sampled, 195 registers unknown after the resets, 94 of them again, all listed

=========================================  ==========  ============  ==========
Run                                        Cycles      Wall (s)      Result
=========================================  ==========  ============  ==========
workload                                   162,117     1.1           PASS
step_scale (with the high-clip case)       316,011     2             PASS
the other ten runs                         27,105 to   0 to 1 each   PASS
                                           174,405
=========================================  ==========  ============  ==========

Every run gives the same bench verdict, figures and final cycle as the
two-state sign-off run (``symbol_cycles`` 33,288, ``iterations`` 6,
``high_clip_growth`` -990), except ``backpressure`` and
``reset_sweep+events``. These two draw random stalls and values, and the two
simulators draw different numbers from the same seed, so they end at other
cycles. Both pass.

Where the unknown goes
----------------------

Of the 195 registers that are unknown at some point after the resets, 101
are unknown only from power-up until their first write, or are never
written in the run (``u_ingest.spare_data``). The other 94 are
unknown again after they were known: the nine SRAM read-data registers and
85 data registers behind them.

=============  =====================================  ==========================
Unit           Registers unknown again                Reader gated by
=============  =====================================  ==========================
peak           ``symbol_q``, ``cancel_q``             ``beat_load_q``,
                                                      ``sb_write``,
                                                      ``lane_bank_q``
gradient       ``gather_word_q``, ``base_re_q``,      ``square_valid_q`` (sum),
               ``base_im_q``, ``result_re_q``,        ``result_load_q`` and
               ``result_im_q``, ``square_sum_q``      ``coefficient_write``
transform      ``read_word_q``, ``twiddle_word_q``,   ``bank_we``
               ``lane0_q``, the three twiddle
               multipliers (66), the butterfly (6),
               ``write_word_q``, ``bank_wdata``
=============  =====================================  ==========================

Each of these registers takes the read data in every datapath cycle, and
the unknown fills the pipeline bubbles between reads. No register behind
the gates (``beat_y_q``, ``sb_wdata``, ``sum_q``, ``write_part_q``,
``bank_word_q``, ``m_axis_tdata``) is ever unknown again, and no SRAM takes
a word with an unknown bit: ``u_transform.bank_wdata`` is unknown in 101,224
cycles, none of them with ``bank_we`` high. In the RTL no ``if``, ``case``
or address reads these registers or values made from them. The selects they
meet are data multiplexers with known selects, and the saturation functions
(``sat16``, ``sat18``, ``scale``) pass an unknown on. An unknown therefore
cannot be turned silently into a wrong known value on these paths.

1.3 beside 1.1
--------------

The same runner on 1.3's copy of the sources (``build/cfr_low_power/src``)
passes all twelve runs.

=========================================  ===========  =========
Workload                                   1.1          1.3
=========================================  ===========  =========
SRAM clock edges without enable (bank 0)   38,419       0
registers unknown again                    94           1
port values unknown                        0            0
SRAM words written with unknown bits       0            0
=========================================  ===========  =========

The one register in 1.3 is ``u_peak.symbol_q``, in 6 cycles from 8,119 to
88,395. There a symbol buffer's read data is still unknown from power-up,
because its clock has not yet run with the chip enable high. 1.1 shows the
same cycles among its own, and they are harmless for the same reason.

The testbench's own comparisons
-------------------------------

The output beats, ``m_axis_tlast``, the register data and the statistics
are compared with ``!==``, so an unknown fails them. The AXI4-Lite response
codes are copied into an ``int`` before they are compared, so an unknown
``bresp`` or ``rresp`` would read as OKAY, and the ``LAST_CYCLES`` range
test in the statistics reads uses ``==`` and ``>`` inside an ``if``. Both
gaps are covered by the protocol monitor, which fails any response with
unknown bits.

The monitors seen to fail
-------------------------

Each fault ran on the workload from a copy in the scratch folder.

==========================================  ======================================================
Fault                                       What fired
==========================================  ======================================================
``fakeram_256x128`` returns an unknown      256 unknown words read (cycle 8,120), 14 unlisted
word on every read                          control registers (``u_peak.entry_left_q``,
                                            ``feed_valid_q``, ``bank_ce`` and others), unknown bank
                                            enables, the peak pass's assertions, and the bench:
                                            "0 of 4 symbols out after 198411 cycles"
``cfr_drain`` with bit 0 of                 port monitor at cycle 41,399 (1,024 beats), the
``m_axis_tdata`` unknown                    protocol monitor, and the bench's ``!==``
``fakeram7_64x256`` unknown on reads        4,608 unknown words written to the tone table, while
                                            the output beats were known but wrong (1,024
                                            mismatches)
``fakeram7_256x34`` unknown on reads        unknown enables, addresses and written words on the
                                            banks, and the bench timed out
==========================================  ======================================================

The tone-table fault shows why the SRAM and register checks are needed
beside the port check: there an unknown index turned into wrong known data
by way of conditions, and no port was ever unknown.

Not checked
-----------

- Only seed 1 was run, with the SRAM models as the project has them. What
  the real macros return after an idle edge was not looked at.
- Unknowns from power-up in registers without reset are judged only where
  they reach a port, an SRAM pin or a register that was already known.
- The netlists were not run in four states here. The reset check covers
  them from an all-unknown start.
