# Layout of pcmp from the synthesized netlist: floorplan, first placement, scan stitch, timing-driven placement,
# legal placement, and the checks that CI holds them to

LAYOUT_DIR := $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
# a release's own settings files, which win over the flow's, the later winning (none for release 1.0)
RELEASE_SETTINGS ?=
LAYOUT_SETTINGS := flow/settings.tcl flow/outline.tcl $(RELEASE_SETTINGS)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
# the SDC's own helper, which it sources
SDC_HELPER := /opt/signoff/sdc.tcl
LAYOUT_PICTURE := doc/layout.png
LAYOUT_PICTURE_WIDTH := 800

layout_views = FLOW_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) ROUTED_DB=$(ROUTED_DB) \
	RELEASE_SETTINGS="$(RELEASE_SETTINGS)"
layout_env = $(layout_views) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(FUNC_SDC)
layout_python = $(PYTHON) scripts

# A stage is redone when the content of its inputs changes: each key holds a digest of its inputs and of the
# stage before, of their contents alone (not their paths, so that a copied build folder keeps its keys), and is
# rewritten only when that digest changes.
content_key = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 | sha256sum > $@.new && \
	{ cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

FORCE:

.PHONY: FORCE layout-floorplan layout-place layout-ci layout-picture layout-outline layout-sources \
	layout-check layout-check-bad layout-signoff-early

# kit
$(LAYOUT_DIR)/kit.key: $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl FORCE
	@$(content_key)

# 1 floorplan: outline, macros, keep-out, rows, taps, grid, pins, scan flops
$(LAYOUT_DIR)/1_floorplan.key: $(LAYOUT_DIR)/kit.key $(LAYOUT_NETLIST) $(SRAM_LEF) $(SRAM_LIB) $(LAYOUT_SETTINGS) \
		flow/pin_order.cfg flow/read_views.tcl flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl \
		scripts/layout_data.py scripts/floorplan.py scripts/pins.py FORCE
	@$(content_key)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.key
	$(layout_python)/floorplan.py plan --netlist $(LAYOUT_NETLIST) --lef $(SC_LEF) $(SRAM_LEF) \
		--settings $(LAYOUT_SETTINGS) --tcl $(LAYOUT_DIR)/floorplan_plan.tcl --json $(LAYOUT_DIR)/floorplan_plan.json
	$(layout_python)/pins.py --order flow/pin_order.cfg --plan $(LAYOUT_DIR)/floorplan_plan.json \
		--netlist $(LAYOUT_NETLIST) --settings $(LAYOUT_SETTINGS) --tcl $(LAYOUT_DIR)/pins.tcl
	$(layout_env) $(call pnr_stage,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

# 2 first placement, for the scan stitch
$(LAYOUT_DIR)/2_first_place.key: $(LAYOUT_DIR)/1_floorplan.key flow/first_place.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/2_first_place.odb: $(LAYOUT_DIR)/2_first_place.key $(LAYOUT_DIR)/1_floorplan.odb
	$(layout_env) $(call pnr_stage,flow/first_place.tcl,$(LAYOUT_DIR)/2_first_place.log)

# 3 scan stitch by location
$(LAYOUT_DIR)/3_scan.key: $(LAYOUT_DIR)/2_first_place.key scripts/scan_chains.py flow/scan_stitch.tcl \
		flow/scan_list.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.key $(LAYOUT_DIR)/2_first_place.odb
	$(layout_python)/scan_chains.py --cells $(LAYOUT_DIR)/scan_cells.tsv --plan $(LAYOUT_DIR)/floorplan_plan.json \
		--settings $(LAYOUT_SETTINGS) --chains $(LAYOUT_DIR)/scan_plan.tsv --tree $(LAYOUT_DIR)/scan_enable_tree.tsv
	$(layout_env) $(call pnr_stage,flow/scan_stitch.tcl,$(LAYOUT_DIR)/3_scan.log)

# 4 timing-driven global placement; stops on unconstrained endpoints, unmatched constraints, misplaced macros
# and open supplies
$(LAYOUT_DIR)/4_place.key: $(LAYOUT_DIR)/3_scan.key $(FUNC_SDC) $(SDC_HELPER) flow/place.tcl \
		flow/read_constraints.tcl flow/checks.tcl flow/reports.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.key $(LAYOUT_DIR)/3_scan.odb
	$(layout_env) $(call pnr_stage,flow/place.tcl,$(LAYOUT_DIR)/4_place.log)

$(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v: $(LAYOUT_DIR)/4_place.odb
	@test -f $@ || { echo "$@ was not written beside its database"; exit 1; }

# the shift mode's constraints on the same placement
$(LAYOUT_DIR)/4_place.shift.key: $(LAYOUT_DIR)/4_place.key $(SHIFT_SDC) flow/check_constraints.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/4_place.shift.ok: $(LAYOUT_DIR)/4_place.shift.key $(LAYOUT_DIR)/4_place.odb
	$(layout_env) MODE_SDC=$(SHIFT_SDC) $(call pnr_stage,flow/check_constraints.tcl,$(LAYOUT_DIR)/4_place.shift.log)
	touch $@

# 5 spare cells where a release asks for them, repair, legal placement, timing and congestion figures
$(LAYOUT_DIR)/5_legal.key: $(LAYOUT_DIR)/4_place.key flow/legalize.tcl flow/spare_cells.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/5_legal.odb: $(LAYOUT_DIR)/5_legal.key $(LAYOUT_DIR)/4_place.odb
	$(layout_env) $(call pnr_stage,flow/legalize.tcl,$(LAYOUT_DIR)/5_legal.log)

$(LAYOUT_DIR)/5_legal.def: $(LAYOUT_DIR)/5_legal.odb
	@test -f $@ || { echo "$@ was not written beside its database"; exit 1; }

# picture of the legal placement: drawn large, so that the cells show, then scaled down
$(LAYOUT_DIR)/5_legal.png: $(LAYOUT_DIR)/5_legal.def flow/image.tcl scripts/shrink_image.py
	$(layout_views) IMAGE_DEF=$< IMAGE_WIDTH=3600 IMAGE_FILE=$(LAYOUT_DIR)/5_legal_large.png \
		$(call draw_layout,flow/image.tcl,$(LAYOUT_DIR)/5_legal_image.log)
	$(call shrink_image,scripts/shrink_image.py,$(LAYOUT_DIR)/5_legal_large.png,$@,$(LAYOUT_PICTURE_WIDTH))

# floorplan and scan targets, on the chain list that the scan stage writes
LAYOUT_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
LAYOUT_CHAINS_STAGE ?= $(LAYOUT_DIR)/3_scan.odb
layout_check = $(layout_python)/check_floorplan.py --settings $(LAYOUT_SETTINGS) --order flow/pin_order.cfg \
	--lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

$(LAYOUT_DIR)/%.check: $(LAYOUT_DIR)/%.def $(LAYOUT_CHAINS_STAGE) scripts/check_floorplan.py $(LAYOUT_SETTINGS) \
		flow/pin_order.cfg
	@$(layout_check) --def $< --netlist $(LAYOUT_NETLIST) --chains $(LAYOUT_CHAINS) > $@.new; \
		status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# feed points of the grid, for sign-off's IR analysis
LAYOUT_POWER_SOURCES ?= flow/power_sources.toml
layout-sources: $(LAYOUT_DIR)/4_place.def
	$(layout_python)/power_sources.py --def $< --settings $(LAYOUT_SETTINGS) --out $(LAYOUT_POWER_SOURCES)

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb

layout-place: $(LAYOUT_DIR)/5_legal.check $(LAYOUT_DIR)/5_legal.png

layout-picture: $(LAYOUT_DIR)/5_legal.png
	cp $< $(LAYOUT_PICTURE)

# CI: through global placement, both modes' constraints, the floorplan check, and the check's own bad case
# LAYOUT_CI_STAGE names the placement that the floorplan check reads.
LAYOUT_CI_STAGE ?= 4_place
LAYOUT_CHECK_BAD ?= layout-check-bad
layout-ci: $(LAYOUT_DIR)/$(LAYOUT_CI_STAGE).check $(LAYOUT_DIR)/4_place.shift.ok $(LAYOUT_CHECK_BAD)
	$(layout_python)/power_sources.py --def $(LAYOUT_DIR)/4_place.def --settings $(LAYOUT_SETTINGS) \
		--compare $(LAYOUT_POWER_SOURCES)

# the sign-off configuration of the release that the flow builds
SIGNOFF_CONFIG ?= signoff/pcmp.toml
layout-signoff-early: $(LAYOUT_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff-early-layout

# The check must fail on a floorplan that breaks its targets, and name every fault planted in it: this target
# passes only then.
BAD_CASE := tests/cases/floorplan_bad
layout-check-bad:
	@mkdir -p $(LAYOUT_DIR)
	@set +e; $(layout_python)/check_floorplan.py --settings flow/settings.tcl $(BAD_CASE)/outline.tcl \
		--order flow/pin_order.cfg --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --def $(BAD_CASE)/pcmp_bad.def \
		--netlist $(BAD_CASE)/pcmp_bad.v --chains $(BAD_CASE)/scan_chains.txt > $(LAYOUT_DIR)/check_bad.txt 2>&1; \
	status=$$?; set -e; cat $(LAYOUT_DIR)/check_bad.txt; \
	test $$status -eq 1 || { echo "layout-check-bad: the check did not fail (exit $$status)"; exit 1; }; \
	while IFS= read -r fault; do \
		grep -qF -- "$$fault" $(LAYOUT_DIR)/check_bad.txt || { echo "layout-check-bad: missed '$$fault'"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt; \
	echo "layout-check-bad: the check failed and named all $$(wc -l < $(BAD_CASE)/expected.txt) planted faults"

# The outline is sized from the netlist once, and frozen with the RTL (a derivative names its own file and moment).
LAYOUT_OUTLINE ?= flow/outline.tcl
LAYOUT_OUTLINE_FROZEN ?= with the outline at RTL freeze
layout-outline: $(LAYOUT_NETLIST) $(SRAM_LEF)
	$(layout_python)/floorplan.py size --netlist $(LAYOUT_NETLIST) --lef $(SC_LEF) $(SRAM_LEF) \
		--settings $(filter-out $(LAYOUT_OUTLINE),$(LAYOUT_SETTINGS)) --out $(LAYOUT_OUTLINE) \
		--frozen "$(LAYOUT_OUTLINE_FROZEN)"

# picture of the routed layout (8_route, or 8_eco where a release has that stage), for the README
$(LAYOUT_DIR)/8_%.png: $(LAYOUT_DIR)/8_%.def flow/image.tcl scripts/shrink_image.py
	$(layout_views) IMAGE_DEF=$< IMAGE_WIDTH=3600 IMAGE_FILE=$(LAYOUT_DIR)/8_$*_large.png \
		$(call draw_layout,flow/image.tcl,$(LAYOUT_DIR)/8_$*_image.log)
	$(call shrink_image,scripts/shrink_image.py,$(LAYOUT_DIR)/8_$*_large.png,$@,$(LAYOUT_PICTURE_WIDTH))

layout-picture-routed: $(ROUTED_DEF:.def=.png)
	cp $< $(LAYOUT_PICTURE)
