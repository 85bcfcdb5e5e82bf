# Unit testbenches of tests/units, their three runners side by side

UNITS_DIR := $(BUILD)/units
UNITS_THREADS ?= 3
UNITS_BAD_PATCH := tests/cases/units_bad/nco_cosine_sign.patch
UNITS_BAD_DIR := $(UNITS_DIR)-bad

.PHONY: units units-bad

units:
	$(PYTHON) tests/units/run_all.py --build $(UNITS_DIR) --threads $(UNITS_THREADS)

# Passes only when the units fail on a copy of the tree with the planted NCO fault, through the NCO's
# bench, while the SRAM model's bench passes beside it. The copy holds what the runners read.
units-bad:
	@rm -rf $(UNITS_BAD_DIR) && mkdir -p $(UNITS_BAD_DIR)/tree/tb $(UNITS_BAD_DIR)/tree/tests
	@cp -r rtl model $(UNITS_BAD_DIR)/tree/ && cp -r tb/models $(UNITS_BAD_DIR)/tree/tb/ \
		&& cp -r tests/units $(UNITS_BAD_DIR)/tree/tests/
	@patch -s -d $(UNITS_BAD_DIR)/tree/rtl -p1 < $(UNITS_BAD_PATCH)
	@$(PYTHON) $(UNITS_BAD_DIR)/tree/tests/units/run_all.py --build $(UNITS_BAD_DIR)/build \
		--threads $(UNITS_THREADS) --only nco_tb sram_model_tb > $(UNITS_BAD_DIR)/run.log 2>&1; \
		echo $$? > $(UNITS_BAD_DIR)/status
	@grep -E '^(PASS|FAIL) ' $(UNITS_BAD_DIR)/run.log; tail -1 $(UNITS_BAD_DIR)/run.log
	@test "$$(cat $(UNITS_BAD_DIR)/status)" -ne 0 \
		&& grep -q '^FAIL .* data path: ' $(UNITS_BAD_DIR)/run.log \
		&& grep -q '^PASS .* host and SRAM: ' $(UNITS_BAD_DIR)/run.log \
		&& grep -q '^nco seed 1: UNIT FAIL' $(UNITS_BAD_DIR)/build/data_path.log \
		|| { echo "units-bad: the units did not fail on $(UNITS_BAD_PATCH) as planted, see $(UNITS_BAD_DIR)/run.log"; exit 1; }
	@echo "units-bad: PASS (the NCO bench failed on the planted fault)"
