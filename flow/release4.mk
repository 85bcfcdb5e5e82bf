# Release 4.0: release 2.0's function at 103.125 MHz for ADCs at 100 MS/s, on 2.0's outline. Its constraints are
# release 1.0's with the periods, uncertainties and crossing bound of its limits (scripts/release_sdc.py). Until its
# RTL is settled, make r4-TARGET runs release 1.0's TARGET on 2.0's copy of the sources (build/r2/src) into
# build/r4 with 4.0's constraints, for the timing study ("Release 4.0: the 100 MS/s speed grade").

R4_DIR := $(BUILD)/r4
R4_LIMITS := signoff/pcmp_4.limits.toml
R4_FUNC_SDC := constraints/func_4.0.sdc
R4_SHIFT_SDC := constraints/shift_4.0.sdc
R4_SOURCE ?= $(R2_SOURCE)
R4_DESIGN ?= $(R2_DESIGN)

r4_make = $(MAKE) --no-print-directory BUILD=$(R4_DIR) DESIGN_JSON=$(R4_DESIGN) RELEASE_SETTINGS=flow/settings_2.0.tcl \
	FUNC_SDC=$(R4_FUNC_SDC) SHIFT_SDC=$(R4_SHIFT_SDC) \
	XCHECK_DESIGN=$(R4_DESIGN) XCHECK_RTL=$(R4_SOURCE)/rtl

r4-%: $(R4_DESIGN)
	$(r4_make) $*

# 4.0's constraints, generated from 1.0's and 4.0's limits; r4-constraints-check fails where the committed files
# differ from what the generator writes now
.PHONY: r4-constraints r4-constraints-check r4-global-route r4-unit-slacks
r4-constraints:
	$(PYTHON) scripts/release_sdc.py constraints/func.sdc $(R4_LIMITS) $(R4_FUNC_SDC)
	$(PYTHON) scripts/release_sdc.py constraints/shift.sdc $(R4_LIMITS) $(R4_SHIFT_SDC)

r4-constraints-check:
	mkdir -p $(R4_DIR)/constraints
	$(PYTHON) scripts/release_sdc.py constraints/func.sdc $(R4_LIMITS) $(R4_DIR)/constraints/func_4.0.sdc
	$(PYTHON) scripts/release_sdc.py constraints/shift.sdc $(R4_LIMITS) $(R4_DIR)/constraints/shift_4.0.sdc
	diff -u $(R4_FUNC_SDC) $(R4_DIR)/constraints/func_4.0.sdc
	diff -u $(R4_SHIFT_SDC) $(R4_DIR)/constraints/shift_4.0.sdc
	@echo "r4-constraints-check: both SDCs are what the generator writes from $(R4_LIMITS)"

# Through global route; the stage writes 7_route.rejected.odb and stops where timing is far from met
r4-global-route: $(R4_DESIGN)
	$(r4_make) $(R4_DIR)/flow/7_route.odb

# Setup slack of every endpoint up to UNIT_SLACK_MAX in one scene, by unit (scripts/unit_slacks.py): make
# r4-unit-slacks-5_legal on the placement's wires, r4-unit-slacks-7_route on the global routes
UNIT_SCENE ?= func_ss
UNIT_SLACK_MAX ?= 10.0
unit_wires = $(if $(filter 7_% 8_%,$(1)),global_route,placement)
.PHONY: unit-slacks-%
unit-slacks-%:
	$(backend_env) UNIT_STAGE=$* UNIT_WIRES=$(call unit_wires,$*) UNIT_SCENE=$(UNIT_SCENE) UNIT_SLACK_MAX=$(UNIT_SLACK_MAX) \
		UNIT_OUT=$(LAYOUT_DIR)/$*.$(UNIT_SCENE).endpoints.tsv $(call pnr_stage,flow/unit_slacks.tcl,$(LAYOUT_DIR)/$*.unit_slacks.log)
	$(PYTHON) scripts/unit_slacks.py $(LAYOUT_DIR)/$*.$(UNIT_SCENE).endpoints.tsv | tee $(LAYOUT_DIR)/$*.$(UNIT_SCENE).units.txt

r4-unit-slacks-%: $(R4_DESIGN)
	$(r4_make) unit-slacks-$*

# Trial: the hold delay cells behind the ADC ports taken out of the routed study layout where every scene keeps
# HOLD_TRIM_MARGIN beyond the cell's delay (flow/8_hold_trim.tcl), routed again into 8_trim
.PHONY: hold-trim r4-hold-trim
hold-trim: $(LAYOUT_DIR)/8_route.odb flow/8_hold_trim.tcl flow/settings_4.0_trim.tcl
	$(backend_env) RELEASE_SETTINGS="$(RELEASE_SETTINGS) flow/settings_4.0_trim.tcl" \
		$(call pnr_stage,flow/8_hold_trim.tcl,$(LAYOUT_DIR)/8_trim.log)
	grep '^hold trim:' $(LAYOUT_DIR)/8_trim.log | cut -c1-200
	cat $(LAYOUT_DIR)/8_trim.slack

r4-hold-trim: $(R4_DESIGN)
	$(r4_make) hold-trim

# Trial: the spare cells of the spare cell study (flow/settings_spare.tcl) at 4.0's clocks, into build/r4-spare;
# make r4-spare-TARGET
R4_SPARE_DIR := $(BUILD)/r4-spare
r4_spare_make = $(MAKE) --no-print-directory BUILD=$(R4_SPARE_DIR) DESIGN_JSON=$(R4_DESIGN) \
	RELEASE_SETTINGS="flow/settings_2.0.tcl flow/settings_spare.tcl" FUNC_SDC=$(R4_FUNC_SDC) SHIFT_SDC=$(R4_SHIFT_SDC)

r4-spare-%: $(R4_DESIGN)
	$(r4_spare_make) $*

# Release 4.0's clocks on the testbench: release 2.0's RTL, whose function does not depend on the rate, at the speed
# grade's periods, and the bad case of a core clock slower than the ADC clocks
# Each description is 2.0's (build/r2/src/design.json) with other clocks, written by scripts/bench_periods.py, and
# signoff/pcmp_4_bench.toml names it by its clock set (-D clocks=NAME).
R4_SIGNOFF_JOBS ?= 4
# 4.0's periods are those of its limits; the bad case slows the core clock alone
R4_CLOCKS_4.0 := --limits $(R4_LIMITS)
# the workload alone, since only its figures tell why the run fails
R4_CLOCKS_slow-core := --limits $(R4_LIMITS) --clock core_clk=10.3 --runs case=workload

$(R4_DIR)/bench-%/design.json: $(R2_DESIGN) scripts/bench_periods.py flow/release4.mk $(R4_LIMITS)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/bench_periods.py $(R2_DESIGN) $(R4_CLOCKS_$*) > $@.new
	mv $@.new $@

.PHONY: r4-bench r4-bench-slow-core-bad

# CI: every run of the bench at 4.0's periods
# A run that took another period than the description's (a misspelt argument falls back to its default) fails the
# target: every run's log must show the periods of the 4.0 limits.
# $(call periods_line,CLOCK SET): the line of applied periods that each run of that set prints
periods_line = $(shell $(PYTHON) scripts/bench_periods.py $(R2_DESIGN) $(R4_CLOCKS_$(1)) --line)
r4-bench: $(R4_DIR)/bench-4.0/design.json
	signoff run signoff/pcmp_4_bench.toml -j $(R4_SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff-bench-4
	@logs=$$(ls $(BUILD)/signoff-bench-4/bench/run.*.log | grep -v '\.cmd$$'); \
	test "$$(echo "$$logs" | wc -w)" = "$$($(PYTHON) -c 'import json; print(len(json.load(open("$<"))["bench"]["plusargs"]))')" \
		|| { echo "r4-bench: not one log for each run in $(BUILD)/signoff-bench-4/bench"; exit 1; }; \
	for log in $$logs; do grep -qxF '$(call periods_line,4.0)' $$log \
		|| { echo "r4-bench: $$log does not show '$(call periods_line,4.0)'"; exit 1; }; done; \
	echo "r4-bench: every run applied $(call periods_line,4.0)"

# CI: a core clock of 10.3 ns against ADC clocks of 10.0 ns cannot drain the FIFOs. Passes only when the workload
# fails with FIFO overflows and a throughput under 100%, both from its printed figures.
R4_SLOW_OUT := $(BUILD)/signoff-bench-4-slow-core
r4-bench-slow-core-bad: $(R4_DIR)/bench-slow-core/design.json
	{ signoff run signoff/pcmp_4_bench.toml -D clocks=slow-core -j $(R4_SIGNOFF_JOBS) --only design,bench \
		--out $(R4_SLOW_OUT); true; } | tee $(R4_DIR)/bench-slow-core/signoff.log
	@log=$$(ls $(R4_SLOW_OUT)/bench/run.test=scenario,case=workload*.log | grep -v '\.cmd$$'); \
	test "$$(echo "$$log" | wc -w)" = 1 || { echo "r4-bench-slow-core-bad: no single workload log in $(R4_SLOW_OUT)/bench"; exit 1; }; \
	overflows=$$(sed -n 's/^FIGURE fifo_overflows \([0-9]*\)$$/\1/p' "$$log"); \
	throughput=$$(sed -n 's/^FIGURE throughput_pct \([0-9.]*\)$$/\1/p' "$$log"); \
	grep -q '^SIGNOFF FAIL' $(R4_DIR)/bench-slow-core/signoff.log \
		|| { echo "r4-bench-slow-core-bad: the sign-off did not fail"; exit 1; }; \
	grep -q '^FAIL  bench' $(R4_DIR)/bench-slow-core/signoff.log \
		|| { echo "r4-bench-slow-core-bad: the bench check did not fail"; exit 1; }; \
	grep -q '^BENCH FAIL' "$$log" || { echo "r4-bench-slow-core-bad: the workload printed no BENCH FAIL"; exit 1; }; \
	grep -qxF '$(call periods_line,slow-core)' "$$log" \
		|| { echo "r4-bench-slow-core-bad: the workload does not show '$(call periods_line,slow-core)'"; exit 1; }; \
	test -n "$$overflows" && test -n "$$throughput" \
		|| { echo "r4-bench-slow-core-bad: the workload printed no overflow or throughput figure"; exit 1; }; \
	test "$$overflows" -gt 0 || { echo "r4-bench-slow-core-bad: no FIFO overflow ($$overflows)"; exit 1; }; \
	awk -v value="$$throughput" 'BEGIN { exit !(value < 100.0) }' \
		|| { echo "r4-bench-slow-core-bad: throughput $$throughput% is not under 100%"; exit 1; }; \
	awk -v value="$$throughput" 'BEGIN { exit !(value > 96.5) }' \
		|| { echo "r4-bench-slow-core-bad: throughput $$throughput% is far under 10.0 / 10.3 = 97.09%"; exit 1; }; \
	echo "r4-bench-slow-core-bad: PASS (the workload failed with $$overflows FIFO overflows at $$throughput% throughput)"
