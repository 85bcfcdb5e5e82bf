# Phase comparator, release 4.0 (the speed grade for 100 MS/s ADCs): the specification's limits at a core
# clock of 103.125 MHz and ADC clocks of 100 MHz, on the base outline; the ports' delays are the neighbors' own
# and do not change with the rate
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

# IR analysis takes 6 mW for each SRAM macro at 82.5 MHz, 7.5 mW at 103.125 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.5

[timing]
max_delay_ns = 9.5

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.697
uncertainty_ns = [0.05, 0.291]

[[timing.clock]]
name = ["adc_a_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_b_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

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

# outline fixed at RTL freeze: core 2,672.14 x 1,670.08 um at 46% utilization, die 2,692.38 x 1,691.84 um
[[goal]]
figure = "die_area_um2"
min = 4555000
max = 4555200
