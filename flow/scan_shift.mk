# Scan shift simulation of a stitched netlist through every chain of the chain list, and the check's bad case

SCAN_SHIFT_NETLIST ?= $(BUILD)/flow/4_place.v
SCAN_SHIFT_CHAINS ?= $(BUILD)/flow/scan_chains.txt
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_FAULTS := tests/cases/scan_shift_bad/faults.txt
SCAN_SHIFT_JOBS ?= 3
scan_shift = $(PYTHON) scripts/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) \
	--sram-model tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	--cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog --jobs $(SCAN_SHIFT_JOBS)

.PHONY: scan-shift scan-shift-bad

# The netlist and chain list are taken as they are, not remade: a missing one fails the run.
scan-shift:
	$(scan_shift) --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR)/$(basename $(notdir $(SCAN_SHIFT_NETLIST)))

# The check must fail on a copy of the netlist with a swapped pair and a skipped flop, in exactly the
# chains that hold them: this target passes only then.
scan-shift-bad:
	$(scan_shift) --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR)/bad --plant $(SCAN_SHIFT_FAULTS)
