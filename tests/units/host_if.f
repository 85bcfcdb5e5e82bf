rtl/pcmp_sync.sv
rtl/pcmp_reset_sync.sv
rtl/pcmp_clock_gate.sv
rtl/apb_slave.sv
rtl/reg_bridge.sv
rtl/core_regs.sv
tests/units/host_if_tb.sv
