# CFR engine sign-off settings that follow the implementation, shared by release 1.0 (cfr.toml), the step-scale ECO
# of release 1.1 (cfr_step_scale.toml) and the 1.25 GHz grade of release 1.2 (cfr_1g25.toml)

related_clocks = [["core_clk", "cfg_clk"]]

# The modes are each configuration's own, since they name the constraints of its clocks.

# SRAMs, with the project's own models in place of the platform's
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped to scan cells after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

# Port budgets that the specification leaves to the block

# core_rst_n is taken to come from a reset synchronizer of the chip on core_clk that may stand as far away as
# the predistortion across the spine, so it gets the output stream's budget
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# cfg_rst_n and irq belong to the control plane of the AXI4-Lite bus, so they get its budget
[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Scan ports in functional mode: the chip's test controller sits across the spine, so the core_clk chains get half a
# core_clk period and the cfg_clk chain the AXI4-Lite budget
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.980]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Clock ports take the same outside driver as the data ports
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# Shift mode: no port may be easier than the input stream's budget, and the scan ports get a fifth of the
# 5 ns period on each side for the tester's skew and the chip's wiring
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Coverage exclusions, each a branch that no input reaches
[[coverage.exclude]]
module = "cfr_gradient"
text = ["state_q <= cleared_q ? STEP : CLEAR_WAIT;"]
reason = "the 256-cycle bank clear always outlasts the ratio division, the direction pass and the step division, so the clear is never finished when the step division ends"

[[coverage.exclude]]
module = "cfr_sequencer"
text = ["if (cycle_count != 16'hffff) begin"]
reason = "six iterations with a scaler wait in every beat take about 36,700 cycles, so the processing cycle count never reaches its saturation at 65,535"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "registers are 32-bit words at aligned byte offsets, and every write is whole, so the two low address bits and the byte strobes carry nothing"

# Registers that synthesis and the layout change
[[retimed]]
registers = ["u_transform.*", "u_peak.*", "u_gradient.*", "u_sequencer.*", "u_buffer_switch.*", "process_ptr"]
reason = "synthesis shares the partial products of the twiddle multipliers, re-encodes pipeline and state registers in these units and names array registers by element, and the layout copies high-fanout registers; make equiv proves the placed and the final netlist equal to the RTL, and the equiv check proves the final netlist equal to the synthesized one"
