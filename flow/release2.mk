# Release 2.0: release 1.2's sources with the two power patches and the repair, built from synthesis to GDS by release
# 1.0's flow
# make r2-TARGET runs release 1.0's TARGET on 2.0's copy into build/r2, so that `make r2-layout-ci` is 2.0's flow
# through legal placement and `make r2-signoff-own` its layout with every own check.

R2_DIR := $(BUILD)/r2
R2_SOURCE := $(R2_DIR)/src
R2_DESIGN := $(R2_SOURCE)/design.json
# the macros' port gates, the scheduler's counter gates, then the repairs of the FIFO drain, the ADC reset levels
# and the reset synchronizers' scan clear
R2_RTL_PATCHES := eco/rtl.patch eco/rtl2.patch eco/power_sram.patch eco/power_scheduler.patch eco/repair_2_0.patch
R2_TB_PATCHES := eco/tb.patch eco/tb2.patch eco/tb3.patch eco/tb4.patch eco/tb5.patch

.PHONY: r2-source
r2-source:
	$(call copy_sources,$(R2_SOURCE),$(R2_RTL_PATCHES),$(R2_TB_PATCHES))

$(R2_DESIGN): design.json $(DESIGN_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(R2_RTL_PATCHES) \
		$(R2_TB_PATCHES) eco/design.py
	$(MAKE) --no-print-directory r2-source

# In the shift mode scan_mode holds the reset synchronizers released, and presetn reaches nothing else, so the shift
# views have no arc on it.
r2_make = $(MAKE) --no-print-directory BUILD=$(R2_DIR) DESIGN_JSON=$(R2_DESIGN) RELEASE_SETTINGS=flow/settings_2.0.tcl \
	SIGNOFF_CONFIG=signoff/pcmp_2.toml SCAN_SHIFT_RESETS=1 VIEWS_IDLE_INPUTS=shift:presetn \
	XCHECK_DESIGN=$(R2_DESIGN) XCHECK_RTL=$(R2_SOURCE)/rtl \
	BENCH4_DESIGN=$(R2_DESIGN) BENCH4_RTL=$(R2_SOURCE)/rtl BENCH4_INCLUDE=$(R2_SOURCE)/tb

r2-%: $(R2_DESIGN)
	$(r2_make) $*

# CI: 2.0's flow with the floorplan and scan check on its legal placement, the one that the tree stage takes
.PHONY: r2-layout-ci
r2-layout-ci: $(R2_DESIGN)
	$(r2_make) LAYOUT_CI_STAGE=5_legal layout-ci

# CI: the bench, coverage and mutants of 2.0 by sign-off
.PHONY: r2-ci-bench r2-signoff-own
r2-ci-bench: $(R2_DESIGN)
	signoff run signoff/pcmp_2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-r2

# 2.0's layout to GDS with release 1.0's own checks and the shift with each reset port low, its views, its own unit
# testbenches and equivalence with 1.2
r2-signoff-own: $(R2_DESIGN)
	$(r2_make) signoff-own
	$(MAKE) --no-print-directory r2-scheduler-reset r2-scheduler-reset-bad r2-sram-gate r2-sram-gate-bad \
		r2-restart-clear r2-restart-clear-bad r2-fifo-pairing r2-equiv-1.2

# A power estimate of the clocked database, before routing, on the workload's activity
# The sign-off's power check cannot finish before routing, since it extracts the routed wires, and fails there; its
# simulation of the workload on the clocked netlist comes first and writes the activity, which the estimate reads with
# wires estimated from the placement.
R2_CLOCKED_SIGNOFF := $(BUILD)/signoff-r2-clocked

# $(call power_clocked,RELEASE MAKE,RELEASE DIR,CONFIGURATION,SIGNOFF DIR)
power_clocked = $(1) $(2)/flow/6_clock.def && rm -rf $(4) && \
	{ signoff run $(3) --only power -D stage=6_clock --out $(4) > $(2)/power_clocked.log; \
		grep -q 'extraction found no routed net' $(2)/power_clocked.log \
		|| { tail -5 $(2)/power_clocked.log; echo "power_clocked: the power run did not end as expected"; exit 1; }; } && \
	test -s $(4)/activity/activity.tcl && \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_DEF=$(2)/flow/6_clock.def CLOCK_POWER_SPEF= \
		CLOCK_POWER_SIGNOFF=$(4) CLOCK_POWER_DIR=$(2)/power_clocked

.PHONY: r2-power-clocked
r2-power-clocked: $(R2_DESIGN)
	$(call power_clocked,$(r2_make),$(R2_DIR),signoff/pcmp_2.toml,$(R2_CLOCKED_SIGNOFF))

# 2.0's synthesized netlist against release 1.2's RTL with 2.0's SRAM wrapper and repairs, with the scheduler's
# gates taken as enables. The wrapper's gates change the macros' clock pins, which the check compares as they stand, so that part is
# left to the benches (doc/release.rst).
R2_REFERENCE := $(R2_DIR)/reference
.PHONY: r2-equiv-1.2
r2-equiv-1.2: $(R2_DESIGN)
	$(r2_make) synth
	$(call copy_sources,$(R2_REFERENCE),eco/rtl.patch eco/rtl2.patch eco/power_sram.patch eco/repair_2_0.patch,$(R2_TB_PATCHES))
	$(call equivalence,$(R2_DIR)/synth/pcmp.v,$(R2_DIR)/eq/against_1_2,$(R2_DIR)/synth/pcmp/stages,,$(R2_REFERENCE)/design.json,gates)

# Unit testbench of the scheduler's gated registers (design review P1), from random start values, on 2.0's copy
R2_RESET_DIR := $(R2_DIR)/scheduler_reset
R2_RESET_SEEDS := 1 2 3 4 5 6 7 8
R2_RESET_BAD_PATCH := tests/cases/faults/scheduler_gate_reset_2_0.patch

# $(call r2_reset,RTL DIR,BUILD DIR): build, then one run a seed; the logs in BUILD DIR/run.SEED.log
r2_reset = rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --build-jobs 2 -Mdir $(2)/obj --top-module scheduler_reset_tb \
		-o scheduler_reset_tb $(1)/pcmp_clock_gate.sv $(1)/mtau_scheduler.sv tests/r2/scheduler_reset_tb.sv \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 && \
	for seed in $(R2_RESET_SEEDS); do \
		$(2)/obj/scheduler_reset_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(2)/run.$$seed.log 2>&1; \
	done

.PHONY: r2-scheduler-reset r2-scheduler-reset-run r2-scheduler-reset-bad

# every seed must pass; the run alone takes the copy as it stands, as the sign-off's planted fault needs
r2-scheduler-reset: $(R2_DESIGN)
	$(MAKE) --no-print-directory r2-scheduler-reset-run

r2-scheduler-reset-run:
	$(call r2_reset,$(R2_SOURCE)/rtl,$(R2_RESET_DIR))
	@for seed in $(R2_RESET_SEEDS); do \
		grep -q '^UNIT PASS scheduler_reset' $(R2_RESET_DIR)/run.$$seed.log \
			|| { echo "r2-scheduler-reset: seed $$seed failed, see $(R2_RESET_DIR)/run.$$seed.log"; exit 1; }; \
	done
	@echo "r2-scheduler-reset: PASS ($(words $(R2_RESET_SEEDS)) seeds)"

# Passes only when every seed fails on the gates without the reset in their enables
r2-scheduler-reset-bad: $(R2_DESIGN)
	rm -rf $(R2_RESET_DIR)-bad && mkdir -p $(R2_RESET_DIR)-bad/tree/build/r2/src/rtl
	cp $(R2_SOURCE)/rtl/pcmp_clock_gate.sv $(R2_SOURCE)/rtl/mtau_scheduler.sv $(R2_RESET_DIR)-bad/tree/build/r2/src/rtl/
	sed '1,3d' $(R2_RESET_BAD_PATCH) | patch -s -d $(R2_RESET_DIR)-bad/tree -p1 --fuzz=0
	$(call r2_reset,$(R2_RESET_DIR)-bad/tree/build/r2/src/rtl,$(R2_RESET_DIR)-bad/build)
	@for seed in $(R2_RESET_SEEDS); do \
		grep -q '^UNIT FAIL scheduler_reset' $(R2_RESET_DIR)-bad/build/run.$$seed.log \
			|| { echo "r2-scheduler-reset-bad: seed $$seed passed the planted fault"; exit 1; }; \
	done
	@echo "r2-scheduler-reset-bad: PASS (every seed failed on $(R2_RESET_BAD_PATCH))"

# Unit testbench of the FIFO pairing, the data path restarts and the slot numbering, on 2.0's copy
R2_PAIRING_DIR := $(R2_DIR)/fifo_pairing
R2_PAIRING_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
R2_PAIRING_BENCH := tests/r2/fifo_pairing_tb.sv
# extra plusargs of every run, such as +core_period=9.697 +adc_period=10.0 (ns) or +trials=N
R2_PAIRING_ARGS :=

# $(call r2_pairing,RTL DIR,BUILD DIR): build, then one run a seed; the logs in BUILD DIR/run.SEED.log
r2_pairing = rm -rf $(2) && mkdir -p $(2) && \
	{ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --build-jobs 2 -Mdir $(2)/obj --top-module fifo_pairing_tb \
		-o fifo_pairing_tb $(addprefix $(1)/,pcmp_clock_gate.sv pcmp_sync.sv pcmp_level_sync.sv pcmp_reset_sync.sv \
		adc_fifo.sv restart_gap.sv mtau_restart.sv) $(R2_PAIRING_BENCH) \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 \
		|| { tail -20 $(2)/build.log; exit 1; }; } && \
	for seed in $(R2_PAIRING_SEEDS); do \
		timeout 900 $(2)/obj/fifo_pairing_tb +verilator+rand+reset+2 +verilator+seed+$$seed $(R2_PAIRING_ARGS) \
			> $(2)/run.$$seed.log 2>&1; \
	done

# Each figure's range over the trials of every seed, from the runs' FIGURE lines
r2_pairing_figures = awk '$$1 == "FIGURE" { name = $$2; \
		if (!(name in trials)) { order[++names] = name; low[name] = $$4 + 0; high[name] = $$6 + 0; \
			bound[name] = ""; for (i = 10; i < NF - 1; i++) bound[name] = bound[name] " " $$i; } \
		if ($$4 + 0 < low[name]) low[name] = $$4 + 0; \
		if ($$6 + 0 > high[name]) high[name] = $$6 + 0; \
		trials[name] += $$8; outside[name] += $$NF; } \
	END { for (i = 1; i <= names; i++) { name = order[i]; \
		printf "%s min %d max %d trials %d bound%s outside %d\n", name, low[name], high[name], trials[name], \
			bound[name], outside[name]; } }'

.PHONY: r2-fifo-pairing r2-fifo-pairing-run

# every seed must pass; the run alone takes the copy as it stands
r2-fifo-pairing: $(R2_DESIGN)
	$(MAKE) --no-print-directory r2-fifo-pairing-run

r2-fifo-pairing-run:
	$(call r2_pairing,$(R2_SOURCE)/rtl,$(R2_PAIRING_DIR))
	@cat $(foreach seed,$(R2_PAIRING_SEEDS),$(R2_PAIRING_DIR)/run.$(seed).log) | $(r2_pairing_figures) \
		> $(R2_PAIRING_DIR)/figures.txt
	@cat $(R2_PAIRING_DIR)/figures.txt
	@for seed in $(R2_PAIRING_SEEDS); do \
		grep -q '^UNIT PASS fifo_pairing' $(R2_PAIRING_DIR)/run.$$seed.log \
			|| { echo "r2-fifo-pairing: seed $$seed failed, see $(R2_PAIRING_DIR)/run.$$seed.log"; failed=1; }; \
	done; test -z "$$failed"
	@echo "r2-fifo-pairing: PASS ($(words $(R2_PAIRING_SEEDS)) seeds)"

# The clock network of 2.0's routed layout against the estimate of its power plan (doc/backend.rst), on the files of
# its sign-off run
R2_CLOCK_POWER_BOUND := 24.5
R2_CLOCK_POWER_DIR := $(R2_DIR)/clock_power
clock_power_bound = $(PYTHON) scripts/clock_power.py --limits signoff/pcmp.limits.toml --bound $(R2_CLOCK_POWER_BOUND)

.PHONY: r2-clock-power-check r2-clock-power-check-bad
r2-clock-power-check:
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_DEF=$(R2_DIR)/flow/8_route.def \
		CLOCK_POWER_SIGNOFF=$(BUILD)/signoff-r2 CLOCK_POWER_DIR=$(R2_CLOCK_POWER_DIR) > /dev/null
	$(clock_power_bound) --dir $(R2_CLOCK_POWER_DIR) --out $(R2_CLOCK_POWER_DIR)/clock_power.txt

# Passes only when the bound fails release 1.3's layout, the one that the estimate starts from
r2-clock-power-check-bad:
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_DEF=$(BUILD)/eco3/flow/2_route.def \
		CLOCK_POWER_SIGNOFF=$(BUILD)/signoff-eco3 CLOCK_POWER_DIR=$(BUILD)/eco3/clock_power > /dev/null
	@set +e; $(clock_power_bound) --dir $(BUILD)/eco3/clock_power > $(BUILD)/eco3/clock_power/bound_bad.txt; \
	status=$$?; set -e; tail -1 $(BUILD)/eco3/clock_power/bound_bad.txt; \
	test $$status -eq 1 && grep -q 'over the bound' $(BUILD)/eco3/clock_power/bound_bad.txt \
		|| { echo "r2-clock-power-check-bad: the bound passed release 1.3's clock network"; exit 1; }
	@echo "r2-clock-power-check-bad: PASS (the bound failed release 1.3's layout)"

# Setup at the enables of the macros' port gates (design review P2), at func ss on the routed layout and the
# sign-off's parasitics; figures through the macros rest on their typical-only Liberty
R2_GATE_ENABLES := $(R2_DIR)/gate_enables.txt
.PHONY: r2-gate-enables
r2-gate-enables:
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) LIBERTY=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
		DEF=$(R2_DIR)/flow/8_route.def SPEF=$(BUILD)/signoff-r2/parasitics/ss_100C_1v60.spef SDC=$(FUNC_SDC) \
		PINS='u_mtau.*.u_clock*_gate.gate/GATE' OUT=$(R2_GATE_ENABLES) \
		$(LAYOUT_VIEWER) -no_init -no_splash -exit -threads 1 scripts/gate_enables.tcl > $(R2_DIR)/gate_enables.log 2>&1 \
		|| { tail -20 $(R2_DIR)/gate_enables.log; exit 1; }
	@grep '^gate_enables:' $(R2_DIR)/gate_enables.log
	@head -6 $(R2_GATE_ENABLES)
