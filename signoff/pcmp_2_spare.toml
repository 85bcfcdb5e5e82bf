# Trial of the spare cells for metal-only ECOs on release 2.0's copy (doc/spare_cells.rst): release 2.0's
# configuration with a trial's layout, build/spare by default or build/spare-tree with -D trial=spare-tree; nothing
# else differs
include = ["signoff/pcmp.limits.toml", "flow/power_sources.toml"]
design = "build/r2/src/design.json"

# The routed layout; -D stage=6_clock gives the clocked one, for the power estimate before routing.
[vars]
stage = "8_route"
trial = "spare"

[files]
synth = "build/$trial/synth/pcmp.v"
def = "build/$trial/flow/$stage.def"
gds = "build/$trial/flow/8_route.gds"

# Functional mode first, then scan shift; both at every corner
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Port budgets of the shift mode, which the SDC times against scan_clk. The functional ports carry nothing
# while scan_en = 1, and take the scan ports' budgets.
[[timing.port]]
name = ["scan_in", "adc_a_data", "adc_b_data", "phs_ready", "paddr", "psel", "penable", "pwrite", "pwdata", "pstrb"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out", "phs_data", "phs_valid", "prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The SRAM by run-time copies of its views: the LEF with a gate area on each input, the Liberty without the
# 0.04 ns limit on address and mask pins. Both are built by make.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/$trial/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/$trial/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the kit's SRAM Liberty limits these pins to 0.04 ns, which no cell of the library meets; the SDC holds them to 0.5 ns, the macro's default limit"

# Scan is stitched after placement; sign-off compares the netlists in the functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; scan_out is tied low in the RTL"

# Resets: the core reset and presetn asserted at once and released through each domain's synchronizer, the ADC
# resets taken as levels through two-stage synchronizers. The shift mode needs no entry: scan_mode holds every
# reset synchronizer's clear and output released, and scan_en selects each level synchronizer's scan input, so
# no reset port reaches a flop there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "presetn"]
modes = ["func"]
reason = "core_rst_n and presetn reach only the reset synchronizers (pcmp_reset_sync) of the domains that they reset, and core_rst_n the first stage of the bridge's core-alive synchronizer; each ADC reset reaches only the first stages of its two level synchronizers, a pcmp_sync in its ADC domain and a pcmp_level_sync (no reset) in the core"

# Gray-coded FIFO pointers and overflow counts, and the bridge's four-phase handshake levels, each into a
# two-stage pcmp_sync in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_a.overflow_gray",
        "u_fifo_b.wr_gray", "u_fifo_b.rd_gray", "u_fifo_b.overflow_gray",
        "u_bridge.request", "u_bridge.ack", "u_bridge.busy"]
reason = "Gray pointers and counts change one bit a write; request, ack and busy are levels of a four-phase handshake"

# FIFO words, read on the core side
[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.storage[*].word", "u_fifo_b.storage[*].word"]
reason = "a word is written before the write pointer that covers it moves, and is taken only while the synchronized write pointer (u_wr_pointer_sync) shows it valid"

# APB access fields, read on the core side
[[crossing]]
scheme = "qualified"
from = ["u_apb.addr", "u_apb.write", "u_apb.wdata", "u_apb.strb"]
reason = "the APB slave holds the fields from before request rises until ack falls; the core acts on them only after the synchronized request (u_request_sync)"

# Register response, read on the APB side
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "the core registers hold the response from before ack rises until request falls; the APB side takes it only after the synchronized ack (u_ack_sync)"

# Lockup latches of the scan stitch, one at each hop of a chain between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a sky130_fd_sc_hd__dlxtn lockup latch holds the shifted bit through the launching clock's high phase at each domain hop"

# The hand-off of release 1.3, kept: its ports, pins, pin order and outline, so that 2.0's views drop in where
# 1.3's were
[frozen]
start = "build/eco3/flow/2_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 at the same place in the chip"

# Goals from the estimate in the back-end document (Power of release 2.0)
[[goal]]
figure = "power_mw"
max = 96.9

[[goal]]
figure = "setup_slack_ns"
min = 0.50

# Release 1.1's decode planted into the patched copy: the bench's register decode sweep must fail on it
[[fault]]
name = "old_half_decode"
patch = "tests/cases/faults/old_half_decode_2_0.patch"
fails = "bench:run/test=apb_errors,capture,register_decode,seed=9"

# The scheduler's new gates without the core reset in their enables (design review P1). The top-level bench passes
# with it, since none of its runs holds the core reset from the first cycle, so the scheduler's unit testbench must
# fail on it.
[[fault]]
name = "scheduler_gate_reset"
patch = "tests/cases/faults/scheduler_gate_reset_2_0.patch"
command = "make r2-scheduler-reset-run"
says = "r2-scheduler-reset: seed 1 failed"

# A gate of each new kind with a load cycle missing from its enable: the bench must fail on each
[[fault]]
name = "sample_gate_late"
patch = "tests/cases/faults/sample_gate_late_2_0.patch"
fails = "bench"

[[fault]]
name = "read_gate_late"
patch = "tests/cases/faults/read_gate_late_2_0.patch"
fails = "bench"

# A gap that closes one core cycle after the word that closes it (the word's number latched as before): only a stop
# in the cycle of that word comes out differently, so the bench's restart-gap sweep must fail on it
[[fault]]
name = "gap_close_late"
patch = "tests/cases/faults/gap_close_late_2_0.patch"
fails = "bench:run/test=backpressure,restart_gap,drop_numbering,seed=8"

# The macros' port gates without the cycle after an access (design review P3). The top-level bench's SRAM model has
# no word line, so the wrapper's unit testbench, which asserts a clock edge in the cycle after every access, must
# fail on it.
[[fault]]
name = "sram_gate_after_access"
patch = "tests/cases/faults/sram_gate_after_access_2_0.patch"
command = "make r2-sram-gate-run"
says = "r2-sram-gate: seed 1 failed"

# The read side's alive level taken from the ADC reset port again, without its synchronizer, so that it falls
# asynchronously to core_clk. In the top-level bench every sink of the clear sees it at the same edge, however short
# it is, so the restart clear unit testbench, whose sinks but the stop register take the clear 1 ns late, must fail
# on it.
[[fault]]
name = "adc_reset_async_alive"
patch = "tests/cases/faults/adc_reset_async_alive_2_0.patch"
command = "make r2-restart-clear-run"
says = "r2-restart-clear: seed 1 failed"
