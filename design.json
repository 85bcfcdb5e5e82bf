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
    "rtl/mtau_queue.sv",
    "rtl/mtau_restart.sv",
    "rtl/mtau_scheduler.sv",
    "rtl/mtau_history_arbiter.sv",
    "rtl/mtau_square.sv",
    "rtl/mtau_bin_bank.sv",
    "rtl/mtau_swap.sv",
    "rtl/mtau_counters.sv",
    "rtl/mtau.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/pcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "adc_a_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_b_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcmp_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/pcmp_tb_if.sv",
      "tb/pcmp_tb_pkg.sv",
      "tb/pcmp_bench_pkg.sv",
      "tb/pcmp_port_checks.sv",
      "tb/pcmp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=scenario +case=workload",
      "+test=scenario +case=burst_2p28,burst_2p32,burst_2p36,keep_fill",
      "+test=scenario +case=restart,two_resets,restart_retry",
      "+test=resets +seed=1",
      "+test=preset_cycles +seed=2",
      "+test=core_reset_cycles +seed=3",
      "+test=adc_reset_burst +seed=4",
      "+test=counter,long_fill +seed=5 +limit_ns=6000000",
      "+test=swap_burst +seed=6",
      "+test=big_difference +seed=7",
      "+test=backpressure +seed=8",
      "+test=apb_errors,capture +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcmp.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
