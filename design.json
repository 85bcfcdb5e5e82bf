{
  "top": "pcmp",
  "files": [
    "rtl/pcmp_tables_pkg.sv",
    "rtl/pcmp_clock_mux.sv",
    "rtl/pcmp_clock_gate.sv",
    "rtl/pcmp_sync.sv",
    "rtl/pcmp_reset_sync.sv",
    "rtl/pcmp_sram.sv",
    "rtl/adc_fifo.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/decimator.sv",
    "rtl/cordic.sv",
    "rtl/phase_diff.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/pcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "adc_a_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "adc_b_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_a_rst_n", "active": "low", "sync": false},
    {"port": "adc_b_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pcmp_tb",
    "files": ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcmp.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
