power-1: the power of release 1.1 broken down, and each SRAM's enabled cycles
=============================================================================

What was run: ``scripts/power_breakdown.py`` on the sign-off run of release
1.1's rebuilt layout (``signoff run signoff/cfr_step_scale.toml``, folder
``build/signoff/cfr_step_scale``; its GDS digest a1901a29... equals the 1.1
release record), with the fixed macro power of the low-power part's limits
(the same as 1.0's). The script reads that run's ``report.json``, the
per-instance power (``power/instances.tsv``), the macros' Liberty that the
power tool read, and the activity of every pin in the bench workload
(``activity/activity.tcl``, the final netlist simulated at 889 ps).

``enabled`` is the share of the workload's time with the SRAM's chip enable
high; the chip enable is a register output that changes only at clock
edges, so that share times the cycles is the number of enabled cycles.
``clk pin`` is the clock pin's 1.345 pJ a transition (the macros' Liberty)
times its toggle rate; ``other`` is the rest of the macro's internal and
switching power (data, address and enable pins and the read data nets);
``saving`` is what gating the clock by the chip enable takes off
(``clk pin`` times the share of disabled cycles).

Output (cut to the tables)::

    workload: 144122 ns, 162117 core_clk cycles (build/signoff/cfr_step_scale)
    
    SRAM                       macro             enabled    cycles    fixed  clk pin    other  leakage   saving
    u_bank_0.u_macro           fakeram7_256x34     76.3%    123696     1.50    3.026    0.043    0.129    0.717
    u_bank_1.u_macro           fakeram7_256x34     76.4%    123792     1.50    3.026    0.046    0.129    0.715
    u_bank_2.u_macro           fakeram7_256x34     76.2%    123456     1.50    3.026    0.055    0.129    0.722
    u_bank_3.u_macro           fakeram7_256x34     76.3%    123648     1.50    3.026    0.059    0.129    0.718
    u_symbol_buffer_0.u_macro  fakeram_256x128      3.2%      5120     4.00    3.026    0.015    0.129    2.930
    u_symbol_buffer_1.u_macro  fakeram_256x128      1.6%      2560     4.00    3.026    0.004    0.129    2.978
    u_symbol_buffer_2.u_macro  fakeram_256x128      1.6%      2560     4.00    3.026    0.004    0.129    2.978
    u_tone_table.u_macro       fakeram7_64x256      5.9%      9536     2.00    3.026    0.004    0.129    2.848
    u_twiddle_table.u_macro    fakeram_256x128     32.4%     52480     4.00    3.026    0.119    0.129    2.046
    all nine                                       38.9%    566848    24.00   27.233    0.349    1.160   16.653
    
    breakdown of 68.26 mW (sign-off figure power_mw):
      fixed macro power ([power] macro_mw)           24.00 mW   35.2%
      SRAM clock pins                                27.23 mW   39.9%
      SRAM data and address pins                      0.35 mW    0.5%
      leakage, SRAMs and cells                        1.22 mW    1.8%
      clock network (sign-off's clock group)          3.09 mW    4.5%
      the rest: registers, logic and their wires     12.36 mW   18.1%
      SRAMs as sign-off charges them (macro_power_mw)   52.74 mW
    
    gating each SRAM clock by its chip enable: saves 16.65 mW, leaves 51.61 mW;
    with nine gates at 0.0232 mW each in place of the tap buffers: 51.61 mW

Reading
-------

- The workload (bench test ``workload``: twiddle table load, then four
  symbols at the air rate) runs 162,117 cycles. The
  four banks are enabled in 76% of them, the twiddle table in 32%, the tone
  table in 6%, the processing symbol buffer (``u_symbol_buffer_0`` here) in
  3.2% and the other two buffers in 1.6% each: 38.9% of the 1,459,053
  macro-cycles.
- Of 68.26 mW, 52.74 mW is charged to the SRAMs: 24.00 mW fixed, 27.23 mW
  on their clock pins, 0.35 mW on their other pins and 1.16 mW of their
  leakage. The clock pins toggle every cycle whether the SRAM is enabled or
  not.
- Gating each SRAM's clock with its chip enable saves 16.65 mW: 2.87 mW
  on the four banks, 2.05 mW on the twiddle table, 2.85 mW on the tone
  table and 8.89 mW on the three symbol buffers. That leaves 51.61 mW; the
  nine gates replace the nine tap buffers (about 0.023 mW each at this
  workload), so the estimate stays about 51.6 mW against the bound of
  54.0 mW.
