# Phase comparator, release 3.0 (the derivative of another outline): the specification's limits,
# those of the base outline but for its area, which the derivative's own sizing fixes
kind = "block"
kit = "sky130hd"

# twice the planned 37,000 cells
cells = 74000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR analysis takes 6 mW for each SRAM macro
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_delay_ns = 12.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = ["adc_a_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["adc_b_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# west: source-synchronous ADC samples, timed from the forwarded clock at its pin
[[timing.port]]
name = ["adc_a_data", "adc_b_data"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

# east: phase stream on core_clk
[[timing.port]]
name = ["phs_data", "phs_valid"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["phs_ready"]
modes = ["func"]
input_ns = [0.0, 5.5]

# south: APB4 on pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained workload: one sample per channel per ADC clock, no FIFO overflow
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_fifo_overflows"
max = 0
