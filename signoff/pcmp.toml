# Sign-off of pcmp, flat, at the top level
include = "signoff/pcmp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pcmp.v"

# Functional mode first, then scan shift; both at every corner
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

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

# Lockup latches of the scan stitch, one at each hop of a chain between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a sky130_fd_sc_hd__dlxtn lockup latch holds the shifted bit through the launching clock's high phase at each domain hop"
