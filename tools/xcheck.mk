# Four-state reset check of the RTL in Poppy: no control output unknown once the resets have been applied

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_SEED ?= 1
XCHECK_BAD_PATCH := tests/cases/xcheck_bad/no_waiting_count_reset.patch
# the design description and RTL folder of the check; a patched copy of the sources names its own
XCHECK_DESIGN ?= design.json
XCHECK_RTL ?= rtl

# $(call xcheck_run,RTL DIR,OUT DIR): the bench on the RTL in RTL DIR; the exit status lands in OUT DIR/status
xcheck_run = mkdir -p $(2) && $(PYTHON) tests/xcheck/file_list.py $(1) $(2)/files.f $(XCHECK_DESIGN) && \
	{ poppy sim -f $(2)/files.f -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
		-DFUNCTIONAL -DUNIT_DELAY= -nospecify --top pcmp_xcheck_tb --seed $(XCHECK_SEED) \
		--threads 1 --build-threads 3 --cache $(2)/cache > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }

.PHONY: xcheck xcheck-bad

xcheck:
	@$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR)/rtl)
	@grep -h 'XCHECK' $(XCHECK_DIR)/rtl/sim.log | head -20
	@test "$$(cat $(XCHECK_DIR)/rtl/status)" -eq 0 && test "$$(grep -c 'XCHECK PASS' $(XCHECK_DIR)/rtl/sim.log)" -eq 1 \
		&& ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/rtl/sim.log \
		|| { echo "xcheck: FAIL, see $(XCHECK_DIR)/rtl/sim.log"; exit 1; }
	@echo "xcheck: PASS"

# Passes only when the check fails on the RTL with one reset removed, naming phs_valid; a run that
# does not reach the bench (a build error) fails this target too.
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad && cp -r rtl $(XCHECK_DIR)/bad/rtl
	@patch -s -d $(XCHECK_DIR)/bad/rtl -p1 < $(XCHECK_BAD_PATCH)
	@$(call xcheck_run,$(XCHECK_DIR)/bad/rtl,$(XCHECK_DIR)/bad)
	@grep -h 'XCHECK' $(XCHECK_DIR)/bad/sim.log | head -20
	@test "$$(cat $(XCHECK_DIR)/bad/status)" -ne 0 && grep -q 'XCHECK FAIL phs_valid' $(XCHECK_DIR)/bad/sim.log \
		&& ! grep -q 'XCHECK PASS' $(XCHECK_DIR)/bad/sim.log \
		|| { echo "xcheck-bad: the check did not fail on $(XCHECK_BAD_PATCH), see $(XCHECK_DIR)/bad/sim.log"; exit 1; }
	@echo "xcheck-bad: PASS (the check failed on the RTL without the reset)"

# The whole top-level bench in Poppy: every run that design.json lists, from unknown registers

BENCH4_DIR := $(BUILD)/bench_four_state
BENCH4_THREADS ?= 3
BENCH4_SEED ?= 1
BENCH4_BAD_RUN := +test=backpressure +seed=8
# the design description, RTL folder and bench include folder of the run; a patched copy of the sources names its own
BENCH4_DESIGN ?= design.json
BENCH4_RTL ?= rtl
BENCH4_INCLUDE ?= tb
BENCH4_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH4_DESIGN)'))['clocks'][0]['period_ns'])")

# $(call bench4_files,RTL DIR,FILE LIST): the design's RTL from RTL DIR, then the bench's own files; files that the
# description names outside rtl/ are taken as named
bench4_files = $(PYTHON) -c 'import json, pathlib, sys; d = json.load(open(sys.argv[2])); \
	moved = lambda f: str(pathlib.Path(sys.argv[1], *pathlib.Path(f).parts[1:])) if pathlib.Path(f).parts[0] == "rtl" else f; \
	print("\n".join([moved(f) for f in d["files"]] + d["bench"]["files"]))' \
	$(1) $(BENCH4_DESIGN) > $(2)

# $(call bench4_run,OUT DIR,NUMBER,PLUSARGS): one run; OUT DIR/runNUMBER.log, .status (exit) and .seconds
bench4_run = start=$$(date +%s.%N); \
	poppy sim -f $(1)/files.f -I $(BENCH4_INCLUDE) -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
		-DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --top pcmp_tb --seed $(BENCH4_SEED) \
		--threads 1 --build-threads $(BENCH4_THREADS) --cache $(1)/cache $(3) +period_ns=$(BENCH4_PERIOD) \
		> $(1)/run$(2).log 2>&1; echo $$? > $(1)/run$(2).status; \
	echo "$$(date +%s.%N) - $$start" | bc > $(1)/run$(2).seconds

# A run passes when Poppy exits 0 and prints BENCH PASS once and no BENCH FAIL, as the sign-off reads
# the bench; a run whose log has no verdict (a build error, a crash) fails.
bench4_verdict = if [ "$$(cat $(1)/run$(2).status)" = 0 ] && [ "$$(grep -c '^BENCH PASS$$' $(1)/run$(2).log)" = 1 ] \
		&& ! grep -q '^BENCH FAIL' $(1)/run$(2).log; then echo PASS; else echo FAIL; fi

.PHONY: bench-four-state bench-four-state-bad

bench-four-state:
	@rm -rf $(BENCH4_DIR) && mkdir -p $(BENCH4_DIR)
	@$(call bench4_files,$(BENCH4_RTL),$(BENCH4_DIR)/files.f)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH4_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH4_DIR)/runs.txt
	@# the first run builds the model into the cache that the others share
	@$(call bench4_run,$(BENCH4_DIR),1,$$(sed -n 1p $(BENCH4_DIR)/runs.txt))
	@seq 2 $$(wc -l < $(BENCH4_DIR)/runs.txt) | xargs -P $(BENCH4_THREADS) -I NUMBER sh -c \
		'$(call bench4_run,$(BENCH4_DIR),NUMBER,$$(sed -n NUMBERp $(BENCH4_DIR)/runs.txt))'
	@failed=0; number=0; while read -r run; do number=$$((number + 1)); \
		verdict=$$($(call bench4_verdict,$(BENCH4_DIR),$$number)); \
		unknown=$$(grep -c '^BENCH FAIL.*unknown' $(BENCH4_DIR)/run$$number.log); \
		printf '%s  %6.1f s  %2d unknown  %s\n' $$verdict $$(cat $(BENCH4_DIR)/run$$number.seconds) $$unknown "$$run"; \
		grep -h '^BENCH FAIL' $(BENCH4_DIR)/run$$number.log | head -5 | sed 's/^/      /'; \
		[ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done < $(BENCH4_DIR)/runs.txt; \
	echo "bench-four-state: $$((number - failed)) passed, $$failed failed, logs in $(BENCH4_DIR)"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# Passes only when a bench run fails on the RTL of xcheck-bad's patch with phs_valid unknown
bench-four-state-bad:
	@rm -rf $(BENCH4_DIR)-bad && mkdir -p $(BENCH4_DIR)-bad && cp -r rtl $(BENCH4_DIR)-bad/rtl
	@patch -s -d $(BENCH4_DIR)-bad/rtl -p1 < $(XCHECK_BAD_PATCH)
	@$(call bench4_files,$(BENCH4_DIR)-bad/rtl,$(BENCH4_DIR)-bad/files.f)
	@$(call bench4_run,$(BENCH4_DIR)-bad,1,$(BENCH4_BAD_RUN))
	@grep -h '^BENCH FAIL' $(BENCH4_DIR)-bad/run1.log | head -3
	@test "$$($(call bench4_verdict,$(BENCH4_DIR)-bad,1))" = FAIL \
		&& grep -q '^BENCH FAIL.*phase stream unknown' $(BENCH4_DIR)-bad/run1.log \
		|| { echo "bench-four-state-bad: the bench did not fail on $(XCHECK_BAD_PATCH), see $(BENCH4_DIR)-bad/run1.log"; exit 1; }
	@echo "bench-four-state-bad: PASS (the bench failed with the output FIFO's count unknown)"

# The host interface unit bench in Poppy, from unknown registers and from random ones

UNITS4_DIR ?= $(BUILD)/units/four_state
UNITS4_TREE ?= .
UNITS4_MODULES := apb_slave reg_bridge core_regs pcmp_reset_sync pcmp_sync pcmp_clock_gate

# One run a word: the start of the units (x for unknown, or random:SEED), then the bench's plusargs
UNITS4_RUNS := x,+seed=1 x,+seed=2 x,+seed=9,+core_half_ns=20 x,+seed=10,+core_half_ns=3 x,+seed=11,+core_half_ns=9.9 \
	$(foreach seed,1 2 3 4 5 6 7 8,random:$(seed),+seed=$(seed)) random:9,+seed=9,+core_half_ns=20 \
	random:10,+seed=10,+core_half_ns=3

# $(call units4_run,NUMBER,TWO-STATE WORDS,PLUSARGS): one run, its log and exit status in UNITS4_DIR
units4_run = (cd $(UNITS4_TREE) && poppy sim -f tests/units/host_if.f -v $(XCHECK_CELLS)/primitives.v \
		-v $(XCHECK_CELLS)/sky130_fd_sc_hd.v -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
		--top host_if_tb --seed $(1) --threads 1 --build-threads 1 --cache $(abspath $(UNITS4_DIR))/cache \
		$(2) $(3)) > $(UNITS4_DIR)/run$(1).log 2>&1; echo $$? > $(UNITS4_DIR)/run$(1).status

.PHONY: units-four-state

# A run passes when Poppy exits 0 and the bench prints UNIT PASS once and no UNIT FAIL. The last line
# is the runner summary that tests/units/run_all.py reads.
units-four-state:
	@rm -rf $(UNITS4_DIR) && mkdir -p $(UNITS4_DIR)
	@printf '%s\n' $(UNITS4_RUNS) | tr , ' ' > $(UNITS4_DIR)/runs.txt
	@passed=0; failed=0; number=0; while read -r start plusargs; do number=$$((number + 1)); \
		case $$start in x) two= ;; *) two="--two-state=$$start $(UNITS4_MODULES:%=--two-state-module %)" ;; esac; \
		$(call units4_run,$$number,$$two,$$plusargs); \
		if [ "$$(cat $(UNITS4_DIR)/run$$number.status)" = 0 ] \
				&& [ "$$(grep -c '^UNIT PASS$$' $(UNITS4_DIR)/run$$number.log)" = 1 ] \
				&& ! grep -q 'UNIT FAIL' $(UNITS4_DIR)/run$$number.log; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "host_if_tb $$start $$plusargs: failed, see $(UNITS4_DIR)/run$$number.log"; \
			grep -h '^ERROR' $(UNITS4_DIR)/run$$number.log | head -3 | sed 's/^/    /'; \
		fi; \
	done < $(UNITS4_DIR)/runs.txt; \
	echo "units: $$passed passed, $$failed failed"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]
