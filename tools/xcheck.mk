# Four-state reset check of the RTL in Poppy: no control output unknown once the resets have been applied

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_SEED ?= 1
XCHECK_BAD_PATCH := tests/cases/xcheck_bad/no_waiting_count_reset.patch

# $(call xcheck_run,RTL DIR,OUT DIR): the bench on the RTL in RTL DIR; the exit status lands in OUT DIR/status
xcheck_run = mkdir -p $(2) && $(PYTHON) tests/xcheck/file_list.py $(1) $(2)/files.f && \
	{ poppy sim -f $(2)/files.f -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
		-DFUNCTIONAL -DUNIT_DELAY= -nospecify --top pcmp_xcheck_tb --seed $(XCHECK_SEED) \
		--threads 1 --build-threads 3 --cache $(2)/cache > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }

.PHONY: xcheck xcheck-bad

xcheck:
	@$(call xcheck_run,rtl,$(XCHECK_DIR)/rtl)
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
