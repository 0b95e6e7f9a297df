{
  "top": "cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_256x128.sv",
    "rtl/cfr_sram_256x34.sv",
    "rtl/cfr_sram_64x256.sv",
    "rtl/cfr_transform_address.sv",
    "rtl/cfr_twiddle_multiplier.sv",
    "rtl/cfr_butterfly.sv",
    "rtl/cfr_transform.sv",
    "rtl/cfr_scaler.sv",
    "rtl/cfr_peak.sv",
    "rtl/cfr_divider.sv",
    "rtl/cfr_gradient.sv",
    "rtl/cfr_ingest.sv",
    "rtl/cfr_drain.sv",
    "rtl/cfr_buffer_switch.sv",
    "rtl/cfr_bank_switch.sv",
    "rtl/cfr_sequencer.sv",
    "rtl/cfr_registers.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "cfg_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cfr_tb",
    "files": ["tb/cfr_tb.sv", "tb/cfr_protocol_monitor.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=single", "+test=core_reset", "+test=cfg_reset", "+test=reset_sweep", "+test=backpressure", "+test=framing", "+test=registers", "+test=events", "+test=stop", "+test=tones", "+test=stall"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["tb/macros/fakeram_256x128.sv"]},
    {"name": "fakeram7_256x34", "model": ["tb/macros/fakeram7_256x34.sv"]},
    {"name": "fakeram7_64x256", "model": ["tb/macros/fakeram7_64x256.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "symbol_cycles_uncontended", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
