# Cause report of a timing ECO (ECO=3): the start layout's setup ends under a threshold at func ss, sorted into
# classes against the base release, the worst path of each class stage by stage, and the slot counter's fan-in cone
# with a picture of it over the layout. It times the start layout on its sign-off parasitics.

ECO_REPORT_DIR := $(ECO_DIR)/report
ECO_REPORT_THRESHOLD ?= 0.843
ECO_REPORT_CONE ?= u_restart_gap.slot_number*
ECO_REPORT_SPEF := $(ECO_START_SPEF)/ss_100C_1v60.spef

.PHONY: eco-timing-report

$(ECO_REPORT_DIR)/classes.txt: $(ECO_START).def $(ECO_MOVE_BASE_DEF) $(ECO_REPORT_SPEF) $(FUNC_SDC) $(SLOW_LIB) $(SRAM_LIB) \
		$(SRAM_LEF) scripts/eco_classes.py flow/eco_timing_report.tcl
	@test -n "$(ECO_MOVE_BASE_DEF)" || { echo "eco-timing-report: ECO=$(ECO) names no base release"; exit 1; }
	rm -rf $(ECO_REPORT_DIR) && mkdir -p $(ECO_REPORT_DIR)
	$(PYTHON) scripts/eco_classes.py --base $(ECO_MOVE_BASE_DEF) --layout $(ECO_START).def \
		--added $(ECO_REPORT_DIR)/added.txt --loaded $(ECO_REPORT_DIR)/loaded.txt
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) LIBERTY=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
		DEF=$(ECO_START).def SPEF=$(ECO_REPORT_SPEF) SDC=$(FUNC_SDC) ADDED=$(ECO_REPORT_DIR)/added.txt \
		LOADED=$(ECO_REPORT_DIR)/loaded.txt THRESHOLD=$(ECO_REPORT_THRESHOLD) CONE='$(ECO_REPORT_CONE)' \
		OUT=$(ECO_REPORT_DIR) $(LAYOUT_VIEWER) -no_init -no_splash -exit -threads 1 flow/eco_timing_report.tcl \
		> $(ECO_REPORT_DIR)/report.log 2>&1 || { tail -20 $(ECO_REPORT_DIR)/report.log; exit 1; }
	@grep '^eco_timing_report:' $(ECO_REPORT_DIR)/report.log

# the cone over the start layout, drawn as the release pictures are
$(ECO_REPORT_DIR)/cone.png: $(ECO_REPORT_DIR)/classes.txt flow/image.tcl scripts/cone_picture.py
	$(layout_views) IMAGE_DEF=$(ECO_START).def IMAGE_WIDTH=3600 IMAGE_FILE=$(ECO_REPORT_DIR)/layout_large.png \
		$(call draw_layout,flow/image.tcl,$(ECO_REPORT_DIR)/layout_image.log)
	read -r die_x die_y resolution <<< "$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^DIEAREA/ { x = ($$7 - $$3) / units; y = ($$8 - $$4) / units; print x, y, x / 3600; exit }' $(ECO_START).def)"; \
	QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -zz -rd image=$(ECO_REPORT_DIR)/layout_large.png \
		-rd cone=$(ECO_REPORT_DIR)/cone.tsv -rd path=$(ECO_REPORT_DIR)/worst_added.tsv -rd die="$$die_x $$die_y" \
		-rd resolution=$$resolution -rd output=$@ -rd width=1200 -r scripts/cone_picture.py

eco-timing-report: $(ECO_REPORT_DIR)/cone.png
	@cat $(ECO_REPORT_DIR)/classes.txt
