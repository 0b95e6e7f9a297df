# Tone-reservation CFR engine, release 1.4 low-power 1.25 GHz grade: the limits of the 1.25 GHz grade with the SRAM clocks gated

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

# Macro power for the static drop, scaled from the 1.125 GHz figures by 1.25 / 1.125
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram7_64x256 = 2.23
macro_mw.fakeram7_256x34 = 1.67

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

# Outline of releases 1.0 to 1.2, kept so that the part fits the same slot: 161.946 x 190.080 um
[[goal]]
figure = "die_area_um2"
min = 30782
max = 30783
