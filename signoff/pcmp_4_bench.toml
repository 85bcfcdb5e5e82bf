# Trial of the testbench at release 4.0's clocks: release 2.0's RTL, whose function does not depend on the rate, with
# 2.0's description at the periods of 4.0's limits (make r4-bench, flow/release4.mk). Only design and bench apply.
# -D clocks=slow-core gives the bad case, a core clock slower than the ADC clocks (make r4-bench-slow-core-bad).
include = ["signoff/pcmp_4.limits.toml"]
design = "build/r4/bench-$clocks/design.json"

[vars]
clocks = "4.0"

# The SRAM by the kit's own views: the design check reads its pins, and the bench runs its own model (tb/models)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
