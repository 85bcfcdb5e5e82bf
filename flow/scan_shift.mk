# Scan shift simulation of a stitched netlist through every chain of the chain list, and the check's bad case

SCAN_SHIFT_NETLIST ?= $(BUILD)/flow/4_place.v
SCAN_SHIFT_CHAINS ?= $(BUILD)/flow/scan_chains.txt
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_FAULTS := tests/cases/scan_shift_bad/faults.txt
SCAN_SHIFT_JOBS ?= 3
scan_shift = $(PYTHON) scripts/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) \
	--sram-model tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	--cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog --jobs $(SCAN_SHIFT_JOBS)

.PHONY: scan-shift scan-shift-resets scan-shift-bad

# The netlist and chain list are taken as they are, not remade: a missing one fails the run.
scan-shift:
	$(scan_shift) --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR)/$(basename $(notdir $(SCAN_SHIFT_NETLIST)))

# The same shift with each reset port held low in turn, one run a port on one build. A reset port has no effect
# while scan_mode is 1, so every run must pass as the plain one does. Releases 2.0 and 3.0 set SCAN_SHIFT_RESETS for
# their signoff-own; the reset synchronizers of releases 1.0 to 1.3 still clear their own flops from the port.
SCAN_SHIFT_RESETS ?=
SCAN_SHIFT_RESET_PORTS := core_rst_n presetn adc_a_rst_n adc_b_rst_n
scan-shift-resets:
	$(scan_shift) --netlist $(SCAN_SHIFT_NETLIST) $(addprefix --reset-low ,$(SCAN_SHIFT_RESET_PORTS)) \
		--out $(SCAN_SHIFT_DIR)/$(basename $(notdir $(SCAN_SHIFT_NETLIST)))-resets

# The check must fail on a copy of the netlist with a swapped pair and a skipped flop, in exactly the
# chains that hold them: this target passes only then.
scan-shift-bad:
	$(scan_shift) --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR)/bad --plant $(SCAN_SHIFT_FAULTS)
