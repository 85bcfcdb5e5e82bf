# Unit testbench of the data path restart and the slot grid with the clear reaching its sinks late, ADC resets
# falling close to a core clock edge, from random start values, on 2.0's copy
R2_RESTART_CLEAR_DIR := $(R2_DIR)/restart_clear
R2_RESTART_CLEAR_SEEDS := 1 2 3 4 5 6 7 8
R2_RESTART_CLEAR_BAD_PATCH := tests/cases/faults/adc_reset_async_alive_2_0.patch
R2_RESTART_CLEAR_RTL := pcmp_tables_pkg.sv pcmp_clock_gate.sv pcmp_reset_sync.sv pcmp_sync.sv pcmp_level_sync.sv \
	adc_fifo.sv mtau_restart.sv restart_gap.sv nco.sv

# $(call r2_restart_clear,RTL DIR,BUILD DIR): build, then one run a seed; the logs in BUILD DIR/run.SEED.log
r2_restart_clear = rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --build-jobs 2 -Mdir $(2)/obj --top-module restart_clear_tb \
		-o restart_clear_tb $(addprefix $(1)/,$(R2_RESTART_CLEAR_RTL)) tests/r2/restart_clear_tb.sv \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 && \
	for seed in $(R2_RESTART_CLEAR_SEEDS); do \
		$(2)/obj/restart_clear_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(2)/run.$$seed.log 2>&1; \
	done

.PHONY: r2-restart-clear r2-restart-clear-run r2-restart-clear-bad

# every seed must pass; the run alone takes the copy as it stands, as the sign-off's planted fault needs
r2-restart-clear: $(R2_DESIGN)
	$(MAKE) --no-print-directory r2-restart-clear-run

r2-restart-clear-run:
	$(call r2_restart_clear,$(R2_SOURCE)/rtl,$(R2_RESTART_CLEAR_DIR))
	@for seed in $(R2_RESTART_CLEAR_SEEDS); do \
		grep -q '^UNIT PASS restart_clear' $(R2_RESTART_CLEAR_DIR)/run.$$seed.log \
			|| { echo "r2-restart-clear: seed $$seed failed, see $(R2_RESTART_CLEAR_DIR)/run.$$seed.log"; exit 1; }; \
	done
	@echo "r2-restart-clear: PASS ($(words $(R2_RESTART_CLEAR_SEEDS)) seeds)"

# Passes only when every seed fails both resets that fall 0.3 ns before a core edge, the first two restarts of a
# run, on the FIFOs whose alive level falls with the reset port
r2-restart-clear-bad: $(R2_DESIGN)
	rm -rf $(R2_RESTART_CLEAR_DIR)-bad && mkdir -p $(R2_RESTART_CLEAR_DIR)-bad/tree/build/r2/src/rtl
	cp $(addprefix $(R2_SOURCE)/rtl/,$(R2_RESTART_CLEAR_RTL)) $(R2_RESTART_CLEAR_DIR)-bad/tree/build/r2/src/rtl/
	sed '1,3d' $(R2_RESTART_CLEAR_BAD_PATCH) | patch -s -d $(R2_RESTART_CLEAR_DIR)-bad/tree -p1 --fuzz=0
	$(call r2_restart_clear,$(R2_RESTART_CLEAR_DIR)-bad/tree/build/r2/src/rtl,$(R2_RESTART_CLEAR_DIR)-bad/build)
	@for seed in $(R2_RESTART_CLEAR_SEEDS); do \
		log=$(R2_RESTART_CLEAR_DIR)-bad/build/run.$$seed.log; \
		grep -q '^UNIT FAIL restart_clear' $$log \
			&& grep -q '^case 1 (ADC A reset 0.300 ns before a core edge): FAIL' $$log \
			&& grep -q '^case 2 (ADC B reset 0.300 ns before a core edge): FAIL' $$log \
			|| { echo "r2-restart-clear-bad: seed $$seed passed a reset 0.3 ns before a core edge on the planted fault"; \
				exit 1; }; \
	done
	@echo "r2-restart-clear-bad: PASS (every seed failed on $(R2_RESTART_CLEAR_BAD_PATCH))"
