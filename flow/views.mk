# Hand-off views of the routed pcmp: GDS, netlist, abstract LEF, parasitics per corner, constraints and a timing
# model per mode and corner, and the pin order; their check with the integration trial

VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := $(VIEWS_DIR)/run
TRIAL_DIR := $(VIEWS_DIR)/trial
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_SETS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_FILES := pcmp.gds pcmp.v pcmp.lef pcmp_pins.tsv pin_order.cfg $(VIEW_SETS:%=pcmp_%.sdc) \
	$(VIEW_SETS:%=pcmp_%.lib) $(VIEW_CORNERS:%=pcmp_%.spef)

# mode and corner of a stem such as shift_ff_n40C_1v95
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
corner_lib = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib

.PHONY: block-views block-views-check views-check-bad views-trial

# streamed layout and routed netlist, as the back end wrote them (the netlist without supply pins)
# ROUTED_DB, ROUTED_GDS and ROUTED_NETLIST (flow/backend.mk) name the routed layout.
$(VIEWS_DIR)/pcmp.gds: $(ROUTED_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pcmp.v: $(ROUTED_NETLIST)
	mkdir -p $(@D)
	! grep -q -E '\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\(' $<
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(@D)
	cp $< $@

# abstract with the keep-out open, and the pins as placed
$(VIEWS_DIR)/pcmp.lef $(VIEWS_DIR)/pcmp_pins.tsv &: $(ROUTED_DB) flow/10_abstract.tcl $$(SRAM_LEF)
	mkdir -p $(VIEWS_RUN)
	$(layout_views) VIEWS_DIR=$(VIEWS_DIR) $(call pnr_stage,flow/10_abstract.tcl,$(VIEWS_RUN)/abstract.log)

# parasitics, one session a corner
$(VIEWS_DIR)/pcmp_%.spef: $(ROUTED_DB) flow/10_parasitics.tcl $$(call corner_lib,$$*) $$(SRAM_LIB)
	mkdir -p $(VIEWS_RUN)
	$(layout_views) CORNER_LIB=$(call corner_lib,$*) SPEF_FILE=$@ \
		$(call pnr_stage,flow/10_parasitics.tcl,$(VIEWS_RUN)/parasitics_$*.log)

# Each mode's own constraints, with every exception's reason carried along for the writer
$(VIEWS_RUN)/%.annotated.sdc: constraints/%.sdc scripts/handoff_sdc.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py annotate --sdc $< --out $@

# Hand-off constraints, one file a mode and corner. The router reads the mode's constraints on the routed block
# with its trees built and writes them back; the script resolves the port budgets to numbers, puts the reasons
# above the exceptions and adds the drivers and loads. The copy is then read back alone, and both readings leave
# the slack of every port for the check.
$(VIEWS_DIR)/pcmp_%.sdc: $(ROUTED_DB) $(VIEWS_DIR)/pcmp_$$(call view_corner,$$*).spef \
		$(VIEWS_RUN)/$$(call view_mode,$$*).annotated.sdc constraints/$$(call view_mode,$$*).sdc $(SDC_HELPER) \
		flow/10_constraints.tcl flow/read_constraints.tcl scripts/handoff_sdc.py $$(call corner_lib,$$(call view_corner,$$*))
	$(layout_views) CORNER_LIB=$(call corner_lib,$(call view_corner,$*)) SPEF_FILE=$(VIEWS_DIR)/pcmp_$(call view_corner,$*).spef \
		HANDOFF=0 CONSTRAINTS=$(VIEWS_RUN)/$(call view_mode,$*).annotated.sdc WRITTEN_SDC=$(VIEWS_RUN)/$*.written.sdc \
		ARRIVALS_FILE=$(VIEWS_RUN)/$*.arrivals.tsv FIGURES_FILE=$(VIEWS_RUN)/$*.source.tsv \
		$(call pnr_stage,flow/10_constraints.tcl,$(VIEWS_RUN)/constraints_$*.log)
	$(PYTHON) scripts/handoff_sdc.py assemble --written $(VIEWS_RUN)/$*.written.sdc \
		--source constraints/$(call view_mode,$*).sdc --arrivals $(VIEWS_RUN)/$*.arrivals.tsv \
		--mode $(call view_mode,$*) --corner $(call view_corner,$*) --out $(VIEWS_RUN)/$*.handoff.sdc
	$(layout_views) CORNER_LIB=$(call corner_lib,$(call view_corner,$*)) SPEF_FILE=$(VIEWS_DIR)/pcmp_$(call view_corner,$*).spef \
		HANDOFF=1 CONSTRAINTS=$(VIEWS_RUN)/$*.handoff.sdc FIGURES_FILE=$(VIEWS_RUN)/$*.handoff.tsv \
		$(call pnr_stage,flow/10_constraints.tcl,$(VIEWS_RUN)/constraints_$*_read_back.log)
	cp $(VIEWS_RUN)/$*.handoff.sdc $@

# The timing models are written from each mode's constraints less set_driving_cell, since the model would count
# the driver into every arc of the ports.
$(VIEWS_RUN)/model_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@.tmp
	test $$(grep -c '^set_driving_cell ' $<) -ge 1
	! grep -q 'driving_cell' $@.tmp
	mv $@.tmp $@

# one session a mode and corner, with that corner's cell library alone
MODEL_LOG_OUTPUTS := phs_data[0] scan_out[0]
MODEL_LOG_INPUTS := adc_a_data[0] scan_in[0]
$(VIEWS_DIR)/pcmp_%.lib: $(ROUTED_DB) $(VIEWS_DIR)/pcmp_$$(call view_corner,$$*).spef \
		$(VIEWS_RUN)/model_$$(call view_mode,$$*).sdc $(SDC_HELPER) flow/10_timing_model.tcl \
		$$(call corner_lib,$$(call view_corner,$$*)) $$(SRAM_LIB)
	$(layout_views) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
		CORNER_LIB=$(call corner_lib,$(call view_corner,$*)) MODEL_SDC=$(VIEWS_RUN)/model_$(call view_mode,$*).sdc \
		SPEF_FILE=$(VIEWS_DIR)/pcmp_$(call view_corner,$*).spef LIB_FILE=$@ \
		LOG_OUTPUTS='$(MODEL_LOG_OUTPUTS)' LOG_INPUTS='$(MODEL_LOG_INPUTS)' \
		$(call pnr_stage,flow/10_timing_model.tcl,$(VIEWS_RUN)/timing_model_$*.log)

block-views: $(VIEW_FILES:%=$(VIEWS_DIR)/%)

# kept for reading after the run
.PRECIOUS: $(VIEWS_RUN)/%.annotated.sdc $(VIEWS_RUN)/model_%.sdc $(TRIAL_DIR)/parent_%.sdc

# Integration trial: a parent with two blocks, placed from the abstract and timed on the models, one session a
# mode and corner. The parent's files are written by scripts/parent_trial.py from the views.
$(TRIAL_DIR)/parent.v $(TRIAL_DIR)/placement.tsv &: $(VIEWS_DIR)/pcmp.v $(VIEWS_DIR)/pcmp.lef scripts/parent_trial.py
	mkdir -p $(TRIAL_DIR)
	$(PYTHON) scripts/parent_trial.py netlist --netlist $(VIEWS_DIR)/pcmp.v --lef $(VIEWS_DIR)/pcmp.lef \
		--out $(TRIAL_DIR)/parent.v --placement $(TRIAL_DIR)/placement.tsv

$(TRIAL_DIR)/faces.tsv: $(TRIAL_DIR)/parent.v $(TRIAL_DIR)/placement.tsv flow/10_parent_floorplan.tcl
	$(layout_views) TRIAL_DIR=$(TRIAL_DIR) BLOCK_LEF=$(VIEWS_DIR)/pcmp.lef \
		$(call pnr_stage,flow/10_parent_floorplan.tcl,$(TRIAL_DIR)/floorplan.log)

$(TRIAL_DIR)/parent_%.sdc: $(VIEWS_DIR)/pcmp_%.sdc scripts/parent_trial.py
	mkdir -p $(@D)
	$(PYTHON) scripts/parent_trial.py constraints --sdc $< --mode $(call view_mode,$*) --corner $(call view_corner,$*) \
		--out $@

$(TRIAL_DIR)/%.pins.tsv: $(TRIAL_DIR)/parent.v $(TRIAL_DIR)/parent_%.sdc $(VIEWS_DIR)/pcmp_%.lib \
		flow/10_parent_timing.tcl flow/read_constraints.tcl
	$(layout_views) TRIAL_DIR=$(TRIAL_DIR) CORNER_LIB=$(call corner_lib,$(call view_corner,$*)) \
		BLOCK_LIB=$(VIEWS_DIR)/pcmp_$*.lib PARENT_SDC=$(TRIAL_DIR)/parent_$*.sdc PINS_FILE=$@.tmp \
		$(call pnr_stage,flow/10_parent_timing.tcl,$(TRIAL_DIR)/timing_$*.log)
	mv $@.tmp $@

views-trial: $(TRIAL_DIR)/faces.tsv $(VIEW_SETS:%=$(TRIAL_DIR)/%.pins.tsv)

# check of the views
SPEF_NETS := core_clk adc_a_clk adc_a_data[0] adc_b_data[13] phs_valid phs_data[31] prdata[0] pclk
CLOCKED_INPUTS := adc_a_data*:adc_a_clk adc_b_data*:adc_b_clk
REPORT_PORTS := phs_data[0] phs_valid prdata[0] scan_out[0]
# MODE:PORT for inputs that reach no register in a mode, which the release's make sets
VIEWS_IDLE_INPUTS ?=
views_check = $(PYTHON) scripts/check_views.py --settings $(LAYOUT_SETTINGS) --layers met1 met2 met3 met4 \
	--clocked-inputs $(foreach input,$(CLOCKED_INPUTS),'$(input)') --nets $(foreach net,$(SPEF_NETS),'$(net)') \
	--report-ports $(foreach port,$(REPORT_PORTS),'$(port)') \
	$(if $(VIEWS_IDLE_INPUTS),--idle-inputs $(VIEWS_IDLE_INPUTS))
# $(call views_files,VIEWS,RUN,TRIAL)
views_files = $(foreach file,$(filter-out %.lib %.spef %.sdc,$(VIEW_FILES)),$(1)/$(file)) \
	--lib $(foreach set,$(VIEW_SETS),$(set)=$(1)/pcmp_$(set).lib) \
	--sdc $(foreach set,$(VIEW_SETS),$(set)=$(1)/pcmp_$(set).sdc) \
	--spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(1)/pcmp_$(corner).spef) \
	--sdc-figures $(foreach set,$(VIEW_SETS),$(set)=$(2)/$(set).source.tsv,$(2)/$(set).handoff.tsv) \
	--trial-faces $(3)/faces.tsv --trial-pins $(foreach set,$(VIEW_SETS),$(set)=$(3)/$(set).pins.tsv)

block-views-check: scripts/check_views.py views-trial
	set -o pipefail; $(views_check) --views $(call views_files,$(VIEWS_DIR),$(VIEWS_RUN),$(TRIAL_DIR)) \
		| tee $(VIEWS_DIR)/check.txt

# The check must fail on the planted faults and name each of them: this target passes only then.
VIEWS_BAD := tests/cases/views_bad
views-check-bad: scripts/check_views.py
	@mkdir -p $(VIEWS_DIR)
	@set +e; $(PYTHON) scripts/check_views.py --settings flow/settings.tcl $(VIEWS_BAD)/outline.tcl \
		--layers met1 met2 met3 met4 --clocked-inputs $(foreach input,$(CLOCKED_INPUTS),'$(input)') --nets core_clk 'adc_a_data[0]' \
		--views $(call views_files,$(VIEWS_BAD),$(VIEWS_BAD)/run,$(VIEWS_BAD)/trial) > $(VIEWS_DIR)/check_bad.txt 2>&1; \
	status=$$?; set -e; cat $(VIEWS_DIR)/check_bad.txt; \
	test $$status -eq 1 || { echo "views-check-bad: the check did not fail (exit $$status)"; exit 1; }; \
	while IFS= read -r fault; do \
		grep -qF -- "$$fault" $(VIEWS_DIR)/check_bad.txt || { echo "views-check-bad: missed '$$fault'"; exit 1; }; \
	done < $(VIEWS_BAD)/expected.txt; \
	echo "views-check-bad: the check failed and named all $$(wc -l < $(VIEWS_BAD)/expected.txt) planted faults"
