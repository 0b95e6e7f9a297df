CFR engine microarchitecture
============================

The engine is split into units that own their memory ports only while the
sequencer lets them. This page gives the modules and the signals between
them. Names and bit orders here are binding for the RTL.

Modules
-------

======================  ======================================================
Module                  Job
======================  ======================================================
``cfr``                 top: ports, reset registers, unit instances, memories
``cfr_pkg``             shared constants and helper functions
``cfr_ingest``          input skid buffer, beat count, framing check, buffer
                        writes
``cfr_drain``           buffer reads, output skid buffer, ``tlast``
``cfr_buffer_switch``   connects the three symbol buffers to ingest,
                        processing and drain by the sequencer's pointers
``cfr_bank_switch``     connects the four banks to the unit that owns them
``cfr_sequencer``       buffer states and pointers, settings capture, symbol
                        schedule, counters
``cfr_registers``       AXI4-Lite slave and registers (``cfg_clk``), event
                        flags and table access engine (``core_clk``)
``cfr_transform``       FFT and IFFT: address generation, permutation,
                        twiddle multipliers, butterfly, scaling
``cfr_peak``            peak pass and output pass
``cfr_scaler``          the shared scaler of the peak pass
``cfr_gradient``        tone load, mask, gather, direction, step, bank clear
                        and coefficient write
``cfr_divider``         the shared sequential divider of the update
``cfr_sram_256x128``    wrapper of ``fakeram_256x128``
``cfr_sram_256x34``     wrapper of ``fakeram7_256x34``
``cfr_sram_64x256``     wrapper of ``fakeram7_64x256``
``cfr_clock_gate``      wrapper of the ICG cell, with a test enable
======================  ======================================================

The transform may be split into further modules of its own (twiddle
multiplier, butterfly, address generator), each in its own file.

Resets inside the macro
-----------------------

The top registers each reset pin once: ``core_reset_n_q`` on ``core_clk``
and ``cfg_reset_n_q`` on ``cfg_clk``. Every unit takes the registered reset
as its ``rst_n``. Only the flip-flops that drive ``s_axis_tready``,
``m_axis_tvalid``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` take the pin itself, and each also
takes the registered reset, so that it stays low for one more cycle after the
pin rises. The unit that owns the port (``cfr_ingest``, ``cfr_drain``,
``cfr_registers``) has both resets as inputs.

Memory ports
------------

A memory request from a unit is a set of registered outputs, and the read
data comes straight from the macro one cycle after the request. Every
consumer registers it.

Bank bundle (one for each unit that uses the banks):

================  ====  ==============================================
Signal            Bits  Content
================  ====  ==============================================
``bank_ce``       4     access in bank ``b`` (bit ``b``)
``bank_we``       4     write in bank ``b``
``bank_addr``     32    bits ``8b+7:8b`` address in bank ``b``
``bank_wdata``    136   bits ``34b+33:34b`` word for bank ``b``
``bank_rdata``    136   input, bits ``34b+33:34b`` from bank ``b``
================  ====  ==============================================

``cfr_bank_switch`` takes the bundles of ``cfr_transform``, ``cfr_peak``
and ``cfr_gradient`` and a two-bit ``bank_owner`` from the sequencer
(0 none, 1 transform, 2 peak, 3 gradient). The owner changes only while
the old owner is idle. The read data goes to every unit.

Symbol buffer ports:

==========  ========================================  =======================
Unit        Signals                                   Buffer
==========  ========================================  =======================
ingest      ``sb_ce``, ``sb_addr[7:0]``,              ``ingest_ptr``
            ``sb_wdata[127:0]`` (write only)
peak        ``sb_ce``, ``sb_we``, ``sb_addr[7:0]``,   ``process_ptr``
            ``sb_wdata[127:0]``, ``sb_rdata``
drain       ``sb_ce``, ``sb_addr[7:0]``,              ``drain_ptr``
            ``sb_rdata[127:0]`` (read only)
==========  ========================================  =======================

A buffer is in one state at a time, so at most one unit asks for it in any
cycle. ``cfr_buffer_switch`` asserts that, and picks each unit's read data by
a registered copy of its pointer.

Tone table and twiddle table ports (``ce``, ``we``, ``addr``, ``wdata``,
``rdata``) belong to ``cfr_gradient`` and ``cfr_transform`` while the engine
runs, and to the table access engine of ``cfr_registers`` while it is
stopped. The top selects them by registered copies of the sequencer's
``stopped``: eight for the tone table (``tone_stopped``), one for each slice
of its word, and one for the twiddle table (``twiddle_stopped``), so that no
copy drives more than 31 loads.

Unit control
------------

Every command is a one-cycle ``*_start`` pulse from the sequencer, answered
by a one-cycle ``*_done`` pulse. Mode inputs are held from the start to the
done.

======================  =========================================================
Unit                    Commands and signals
======================  =========================================================
``cfr_transform``       ``start``, ``inverse`` (1 for the IFFT),
                        ``mask[255:0]``, ``done``; twiddle ``tw_ce``,
                        ``tw_addr[7:0]``, ``tw_rdata[127:0]``
``cfr_peak``            ``start``, ``mode[1:0]`` (0 first peak pass with c = 0
                        and no bank read, 1 peak pass, 2 output pass, 3
                        output pass with c = 0 and no bank read),
                        ``threshold[15:0]``, ``done``, ``stall`` (high in each
                        wait cycle)
``cfr_gradient``        ``load_start``, ``load_done`` (reads the 64 tone words,
                        keeps the indices, rebuilds ``mask[255:0]``);
                        ``update_start``, ``first`` (iteration 1),
                        ``step_scale[15:0]`` (1.1: the sequencer's
                        ``update_scale``, the scale of the symbol in
                        process), ``update_done``; tone table ``tt_ce``,
                        ``tt_we``, ``tt_addr[5:0]``, ``tt_wdata[255:0]``,
                        ``tt_rdata[255:0]``
``cfr_ingest``          from the sequencer ``accept`` (a new symbol may
                        start: RUN and the ingest buffer free); to it
                        ``symbol_first`` (first beat taken),
                        ``symbol_full`` (beat 256 with ``tlast`` written),
                        ``symbol_abort`` (framing error), ``in_symbol``
``cfr_drain``           from the sequencer ``go`` (the drain buffer is done);
                        to it ``symbol_sent`` (beat 256 transferred)
``cfr_registers``       to the core ``run``, ``threshold``, ``iterations``,
                        ``step_scale`` (1.1) (cfg registers); from the core
                        ``busy``, ``stopped``,
                        counters, ``symbol_done`` and ``framing`` event pulses
======================  =========================================================

The sequencer runs one symbol as: ``load_start`` together with the first peak
pass (mode 0), FFT, update with ``first``; then for each further iteration
IFFT, peak pass (mode 1), FFT, update; then IFFT and the output pass (mode
2). With zero iterations it runs only the output pass in mode 3.

Clock gates
-----------

``cfr_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``clk_gated``. The transform datapath, the peak pass with its scaler and the
gradient unit each sit behind one gate, enabled while the unit is busy or
its domain is in reset, with ``test_enable`` on ``scan_en``. Port registers
and the registers that exchange values between the clocks are never gated.
