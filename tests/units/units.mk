# Unit testbenches of tests/units, their runners side by side

UNITS_DIR := $(BUILD)/units
UNITS_THREADS ?= 3
UNITS_BAD_PATCHES := tests/cases/units_bad/nco_cosine_sign.patch tests/cases/units_bad/apb_pready_reset.patch
UNITS_BAD_DIR := $(UNITS_DIR)-bad

# $(call units_four_state,TREE,OUT DIR): run_all.py's runner for the host interface bench in four states
units_four_state = --runner "host four-state" host_if_tb \
	"$(MAKE) -s --no-print-directory units-four-state UNITS4_TREE=$(1) UNITS4_DIR=$(2)"

.PHONY: units units-bad

units:
	$(PYTHON) tests/units/run_all.py --build $(UNITS_DIR) --threads $(UNITS_THREADS) \
		$(call units_four_state,.,$(UNITS_DIR)/four_state)

# Passes only when the units fail on a copy of the tree with the planted faults as expected: the NCO's
# bench on the wrong cosine sign, and the host interface bench in both simulators on pready set by
# presetn, while the SRAM model's bench passes beside them. The copy holds what the runners read.
units-bad:
	@rm -rf $(UNITS_BAD_DIR) && mkdir -p $(UNITS_BAD_DIR)/tree/tb $(UNITS_BAD_DIR)/tree/tests
	@cp -r rtl model $(UNITS_BAD_DIR)/tree/ && cp -r tb/models $(UNITS_BAD_DIR)/tree/tb/ \
		&& cp -r tests/units $(UNITS_BAD_DIR)/tree/tests/
	@for patch in $(UNITS_BAD_PATCHES); do patch -s -d $(UNITS_BAD_DIR)/tree/rtl -p1 < $$patch || exit 1; done
	@$(PYTHON) $(UNITS_BAD_DIR)/tree/tests/units/run_all.py --build $(UNITS_BAD_DIR)/build \
		--threads $(UNITS_THREADS) --only nco_tb sram_model_tb host_if_tb \
		$(call units_four_state,$(abspath $(UNITS_BAD_DIR))/tree,$(abspath $(UNITS_BAD_DIR))/build/four_state) \
		> $(UNITS_BAD_DIR)/run.log 2>&1; echo $$? > $(UNITS_BAD_DIR)/status
	@grep -E '^(PASS|FAIL) ' $(UNITS_BAD_DIR)/run.log; tail -1 $(UNITS_BAD_DIR)/run.log
	@host=$(UNITS_BAD_DIR)/build/host; \
	test "$$(cat $(UNITS_BAD_DIR)/status)" -ne 0 \
		&& grep -q '^FAIL .* data path: ' $(UNITS_BAD_DIR)/run.log \
		&& grep -q '^nco seed 1: UNIT FAIL' $(UNITS_BAD_DIR)/build/data_path.log \
		&& grep -q '^UNIT PASS$$' $$host/sram_model_tb.run0.log \
		&& ls $$host/host_if_tb.run*.log > /dev/null \
		&& test -z "$$(grep -L 'Assertion failed in host_if_tb.fail: pready' $$host/host_if_tb.run*.log)" \
		&& grep -q '^FAIL .* host four-state: 0 passed, [1-9]' $(UNITS_BAD_DIR)/run.log \
		&& grep -q 'pready during presetn' $(UNITS_BAD_DIR)/build/four_state/run1.log \
		|| { echo "units-bad: the units did not fail on $(UNITS_BAD_PATCHES) as planted, see $(UNITS_BAD_DIR)/run.log"; exit 1; }
	@echo "units-bad: PASS (the NCO bench and both host interface runs failed on the planted faults)"
