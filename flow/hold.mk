# Hold closure report of the routed pcmp: hold slack by class of endpoint at every corner of both modes, the hold
# buffers by class and stage, and the worst hold and setup paths

.PHONY: backend-hold-report backend-hold-report-bad

# Port classes, by the names of the pin order
HOLD_PORT_CLASSES := adc=adc_a_data*,adc_b_data* \
	apb_east=paddr*,psel,penable,pwrite,pwdata*,pstrb*,prdata*,pready,pslverr,phs_data*,phs_valid,phs_ready \
	scan_port=scan_in*,scan_out*
HOLD_NEAR_NS := 0.1
HOLD_WORST_PATHS := 5
HOLD_OUTPUTS := 11_hold_endpoints.tsv 11_hold_buffers.tsv 11_hold_area.txt 11_hold_paths.rpt 11_hold_setup_paths.rpt

hold_class_check = $(PYTHON) scripts/hold_classes.py --pin-order flow/pin_order.cfg --ports $(HOLD_PORT_CLASSES) \
	--sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) --settings flow/6_settings.tcl --corners $(CLOCK_TREE_CORNERS) \
	--near-ns $(HOLD_NEAR_NS) --budget-pct $(HOLD_BUFFER_LIMIT_PCT)
# $(call hold_class_files,DIR,PREFIX): the stage's tables and reports as the check takes them
hold_class_files = --endpoints $(1)/$(2)endpoints.tsv --buffers $(1)/$(2)buffers.tsv --area $(1)/$(2)area.txt \
	--hold-paths $(1)/$(2)paths.rpt --setup-paths $(1)/$(2)setup_paths.rpt

# The report reads the routed layout in LAYOUT_DIR as it stands and never rebuilds it, so it runs on a layout
# whose stages make would otherwise redo, and the stage runs every time.
backend-hold-report: scripts/hold_classes.py flow/11_hold_classes.tcl
	@for file in $(ROUTED_DB) $(HOLD_RECORDS); do \
		test -f $$file || { echo "$$file is missing: route the layout first"; exit 1; }; \
	done
	rm -f $(addprefix $(LAYOUT_DIR)/,$(HOLD_OUTPUTS))
	$(backend_env) HOLD_RECORDS="$(HOLD_RECORDS)" HOLD_BUFFER_NAME='$(HOLD_BUFFER_NAME)' \
		HOLD_WORST_PATHS=$(HOLD_WORST_PATHS) $(call pnr_stage,flow/11_hold_classes.tcl,$(LAYOUT_DIR)/11_hold_classes.log)
	set -o pipefail; $(hold_class_check) --paths $(HOLD_WORST_PATHS) $(call hold_class_files,$(LAYOUT_DIR),11_hold_) \
		--table $(LAYOUT_DIR)/11_hold_classes.tsv | tee $(LAYOUT_DIR)/11_hold_report.txt

# The check must fail on the planted faults and name each of them: this target passes only then.
HOLD_CLASSES_BAD := tests/cases/hold_classes_bad

backend-hold-report-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(call expect_failure,hold_classes,$(hold_class_check) --paths 1 \
		$(call hold_class_files,$(HOLD_CLASSES_BAD),),$(HOLD_CLASSES_BAD))
