# Unit testbench of the SRAM wrapper's port clock gates (design review P3), from random start values, on 2.0's copy
R2_SRAM_GATE_DIR := $(R2_DIR)/sram_gate
R2_SRAM_GATE_SEEDS := 1 2 3 4 5 6 7 8
R2_SRAM_GATE_BAD_PATCH := tests/cases/faults/sram_gate_after_access_2_0.patch

# $(call r2_sram_gate,RTL DIR,BUILD DIR): build, then one run a seed; the logs in BUILD DIR/run.SEED.log
r2_sram_gate = rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --build-jobs 2 -Mdir $(2)/obj --top-module sram_gate_tb \
		-o sram_gate_tb $(1)/pcmp_clock_gate.sv $(1)/pcmp_sram.sv tests/r2/sram_gate_tb.sv \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 && \
	for seed in $(R2_SRAM_GATE_SEEDS); do \
		$(2)/obj/sram_gate_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(2)/run.$$seed.log 2>&1; \
	done

.PHONY: r2-sram-gate r2-sram-gate-run r2-sram-gate-bad

# every seed must pass; the run alone takes the copy as it stands, as the sign-off's planted fault needs
r2-sram-gate: $(R2_DESIGN)
	$(MAKE) --no-print-directory r2-sram-gate-run

r2-sram-gate-run:
	$(call r2_sram_gate,$(R2_SOURCE)/rtl,$(R2_SRAM_GATE_DIR))
	@for seed in $(R2_SRAM_GATE_SEEDS); do \
		grep -q '^UNIT PASS sram_gate' $(R2_SRAM_GATE_DIR)/run.$$seed.log \
			|| { echo "r2-sram-gate: seed $$seed failed, see $(R2_SRAM_GATE_DIR)/run.$$seed.log"; exit 1; }; \
	done
	@echo "r2-sram-gate: PASS ($(words $(R2_SRAM_GATE_SEEDS)) seeds)"

# Passes only when every seed fails the check of the cycle after an access on the gates without it
r2-sram-gate-bad: $(R2_DESIGN)
	rm -rf $(R2_SRAM_GATE_DIR)-bad && mkdir -p $(R2_SRAM_GATE_DIR)-bad/tree/build/r2/src/rtl
	cp $(R2_SOURCE)/rtl/pcmp_clock_gate.sv $(R2_SOURCE)/rtl/pcmp_sram.sv $(R2_SRAM_GATE_DIR)-bad/tree/build/r2/src/rtl/
	sed '1,3d' $(R2_SRAM_GATE_BAD_PATCH) | patch -s -d $(R2_SRAM_GATE_DIR)-bad/tree -p1 --fuzz=0
	$(call r2_sram_gate,$(R2_SRAM_GATE_DIR)-bad/tree/build/r2/src/rtl,$(R2_SRAM_GATE_DIR)-bad/build)
	@for seed in $(R2_SRAM_GATE_SEEDS); do \
		grep -q '^UNIT FAIL sram_gate:.* port [01] after an access;' $(R2_SRAM_GATE_DIR)-bad/build/run.$$seed.log \
			|| { echo "r2-sram-gate-bad: seed $$seed passed the planted fault"; exit 1; }; \
	done
	@echo "r2-sram-gate-bad: PASS (every seed failed on $(R2_SRAM_GATE_BAD_PATCH))"
