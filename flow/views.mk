# Hand-off views of the routed pcmp: GDS, netlist, abstract LEF, timing model and parasitics per corner, the
# per-mode SDC and the pin order, and their check

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_FILES := pcmp.gds pcmp.v pcmp.lef pcmp_pins.tsv pin_order.cfg $(VIEW_MODES:%=pcmp_%.sdc) \
	$(VIEW_CORNERS:%=pcmp_%.lib) $(VIEW_CORNERS:%=pcmp_%.spef)

.PHONY: views views-check views-check-bad

# streamed layout and routed netlist, as the back end wrote them (the netlist without supply pins)
$(VIEWS_DIR)/pcmp.gds: $(LAYOUT_DIR)/8_route.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pcmp.v: $(LAYOUT_DIR)/8_route.v
	mkdir -p $(@D)
	! grep -q -E '\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\(' $<
	cp $< $@

# per-mode constraints and the pin order as they stand
$(VIEWS_DIR)/pcmp_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(@D)
	cp $< $@

# abstract with the keep-out open, and the pins as placed
$(VIEWS_DIR)/pcmp.lef $(VIEWS_DIR)/pcmp_pins.tsv &: $(LAYOUT_DIR)/8_route.odb flow/10_abstract.tcl $$(SRAM_LEF)
	mkdir -p $(VIEWS_DIR)/run
	$(layout_views) VIEWS_DIR=$(VIEWS_DIR) $(call pnr_stage,flow/10_abstract.tcl,$(VIEWS_DIR)/run/abstract.log)

# The timing models are written from the functional constraints less set_driving_cell, since the model would
# count the driver into every arc of the ports.
MODEL_SDC := $(VIEWS_DIR)/run/model_func.sdc

$(MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@.tmp
	test $$(grep -c '^set_driving_cell ' $<) -ge 1
	! grep -q 'driving_cell' $@.tmp
	mv $@.tmp $@

# one session a corner, with that corner's cell library alone
$(VIEWS_DIR)/pcmp_%.lib $(VIEWS_DIR)/pcmp_%.spef: $(LAYOUT_DIR)/8_route.odb $(MODEL_SDC) flow/10_timing_model.tcl \
		$$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib $$(SRAM_LIB)
	$(layout_views) VIEW_CORNER=$* CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib MODEL_SDC=$(MODEL_SDC) \
		SPEF_FILE=$(VIEWS_DIR)/pcmp_$*.spef LIB_FILE=$(VIEWS_DIR)/pcmp_$*.lib \
		$(call pnr_stage,flow/10_timing_model.tcl,$(VIEWS_DIR)/run/timing_model_$*.log)

views: $(VIEW_FILES:%=$(VIEWS_DIR)/%)

# check of the views
SPEF_NETS := core_clk adc_a_clk adc_a_data[0] adc_b_data[13] phs_valid phs_data[31] prdata[0] pclk
CLOCKED_INPUTS := adc_a_data*:adc_a_clk adc_b_data*:adc_b_clk
REPORT_PORTS := phs_data[0] phs_valid prdata[0]
views_check = $(PYTHON) scripts/check_views.py --settings $(LAYOUT_SETTINGS) --layers met1 met2 met3 met4 \
	--clocked-inputs $(foreach input,$(CLOCKED_INPUTS),'$(input)') --nets $(foreach net,$(SPEF_NETS),'$(net)') \
	--report-ports $(foreach port,$(REPORT_PORTS),'$(port)')
views_files = $(foreach file,$(filter-out %.lib %.spef,$(VIEW_FILES)),$(1)/$(file)) \
	--lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/pcmp_$(corner).lib) \
	--spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/pcmp_$(corner).spef)

views-check: scripts/check_views.py
	set -o pipefail; $(views_check) --views $(call views_files,$(VIEWS_DIR)) | tee $(VIEWS_DIR)/check.txt

# The check must fail on the planted faults and name each of them: this target passes only then.
VIEWS_BAD := tests/cases/views_bad
views-check-bad: scripts/check_views.py
	@mkdir -p $(VIEWS_DIR)
	@set +e; $(PYTHON) scripts/check_views.py --settings flow/settings.tcl $(VIEWS_BAD)/outline.tcl \
		--layers met1 met2 met3 met4 --clocked-inputs $(foreach input,$(CLOCKED_INPUTS),'$(input)') --nets core_clk 'adc_a_data[0]' \
		--views $(call views_files,$(VIEWS_BAD)) > $(VIEWS_DIR)/check_bad.txt 2>&1; \
	status=$$?; set -e; cat $(VIEWS_DIR)/check_bad.txt; \
	test $$status -eq 1 || { echo "views-check-bad: the check did not fail (exit $$status)"; exit 1; }; \
	while IFS= read -r fault; do \
		grep -qF -- "$$fault" $(VIEWS_DIR)/check_bad.txt || { echo "views-check-bad: missed '$$fault'"; exit 1; }; \
	done < $(VIEWS_BAD)/expected.txt; \
	echo "views-check-bad: the check failed and named all $$(wc -l < $(VIEWS_BAD)/expected.txt) planted faults"
