# Sign-off of pcmp release 1.2: the functional ECO on the routed database of release 1.1
# The patched RTL is a copy under build/eco2/src, the netlist its synthesis, and the layout the ECO stage's.
# The cells that the ECO removed from the start database are listed in a file that the ECO stage writes.
include = ["signoff/pcmp.limits.toml", "flow/power_sources.toml", "signoff/pcmp_eco2_removed.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/pcmp.v"
def = "build/eco2/flow/2_route.def"
gds = "build/eco2/flow/2_route.gds"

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
lef = "build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the kit's SRAM Liberty limits these pins to 0.04 ns, which no cell of the library meets; the SDC holds them to 0.5 ns, the macro's default limit"

# Scan is stitched after placement; sign-off compares the netlists in the functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; scan_out is tied low in the RTL"

# Resets: asserted at once, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only the two-stage reset synchronizers (pcmp_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "presetn"]
modes = ["shift"]
reason = "in the shift mode the synchronizers' outputs are held released; the ports still reach only their first stages"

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

# The layout of release 1.1, kept: ports, pins, their order, the outline, the place of every start cell and
# the clock trees, since the fix adds no register or clock gate. The dead gates of the replaced cones are
# removed, so they are the exceptions of the placement, listed with their reason in the included file.
[frozen]
start = "build/eco1/flow/2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1"

# The ECO's own targets, derived from its estimate in the ECO document
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The margins of release 1.1's sign-off run (runs/signoff.csv), which the ECO must not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.351786

[[goal]]
figure = "hold_slack_ns"
min = 0.093708

# Release 1.1's decode planted into the patched copy: the bench's register decode sweep must fail on it
[[fault]]
name = "old_half_decode"
patch = "tests/cases/faults/old_half_decode.patch"
fails = "bench:run/test=apb_errors,capture,register_decode,seed=9"

# A gap that closes one core cycle after the word that closes it (the word's number latched as before): only a stop
# in the cycle of that word comes out differently, so the bench's restart-gap sweep must fail on it
[[fault]]
name = "gap_close_late"
patch = "tests/cases/faults/gap_close_late_1_2.patch"
fails = "bench:run/test=backpressure,restart_gap,drop_numbering,seed=8"
