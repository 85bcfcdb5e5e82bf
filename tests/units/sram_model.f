tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/units/sram_model_tb.sv
