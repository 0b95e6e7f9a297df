# Tone-reservation CFR engine, release 1.8 packed part: the limits of the low-power 1.25 GHz grade with the tone and twiddle tables in smaller memories and an outline derived again

kind = "block"
kit = "asap7"
cells = 100000

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Input stream, from the adjacent modulator
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Output stream, to predistortion across the spine
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 12

# Register access on the AXI4-Lite clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop, scaled from the 1.125 GHz figures by 1.25 / 1.125. The two macros of each packed
# table share the power of the table that they replace (4.45 and 2.23 mW), split by word width.
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram7_256x34 = 1.67
macro_mw.fakeram_256x64 = 2.97
macro_mw.fakeram7_256x32 = 1.48
macro_mw.fakeregfile_64x64 = 1.115

# Six iterations and the output pass, without scaler contention
[[goal]]
figure = "symbol_cycles_uncontended"
value = "bench_symbol_cycles - bench_scaler_stall_cycles"
max = 39000

[[goal]]
figure = "bench_iterations"
min = 6

# Step scale of release 1.1 at 0x0C00: no peak grows in the high-clip run
[[goal]]
figure = "bench_high_clip_growth"
max = 0

# SRAM clocks gated by their chip enables: about 55.9 to 57.6 mW estimated at the workload, against 76.20 mW for release 1.2
[[goal]]
figure = "power_mw"
max = 59.0

# Outline derived again at 53% starting utilization from the part's synthesized cells and smaller macros,
# estimated at 28,300 um2, against 30,782.7 um2 for releases 1.0 to 1.7
[[goal]]
figure = "die_area_um2"
max = 28800
