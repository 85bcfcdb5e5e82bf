# Timing study of release 4.0, the 100 MS/s speed grade: release 2.0's sources built at 4.0's clocks into build/r4
# (doc/speed_grade.rst). A trial configuration, not a release's sign-off.
include = ["signoff/pcmp_4.limits.toml", "flow/power_sources.toml"]
design = "$design"

# -D trial=r4-spare takes the trial with spare cells
[vars]
stage = "8_route"
trial = "r4"
design = "build/r2/src/design.json"

[files]
synth = "build/$trial/synth/pcmp.v"
def = "build/$trial/flow/$stage.def"
gds = "build/$trial/flow/8_route.gds"

# Functional mode first, then scan shift; both at every corner
[[mode]]
name = "func"
sdc = ["constraints/func_4.0.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_4.0.sdc"]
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
lef = "build/r4/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/r4/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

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

# 4.0 keeps 2.0's ports, pins, pin order and outline
[frozen]
start = "build/r2/flow/8_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 replaces release 2.0 at the same place in the chip"
