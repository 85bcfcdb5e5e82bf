# Back end of pcmp from the legal placement: clock trees, global and detailed route, fill, GDS, and the checks of
# the clock trees and the hold buffers

-include tools/backend.mk

# make reads layout.mk after this file, so the names that it sets are taken at the second expansion of the
# prerequisites and in the recipes.
LAYOUT_DIR ?= $(BUILD)/flow
.SECONDEXPANSION:

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TYPICAL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_KIT)/gds/$(SRAM).gds
LAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
STREAM_PYTHON ?= $(PYTHON_EXE)

backend_env = $(layout_env) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	BACKEND_HOOKS=$(BACKEND_HOOKS) CLOCK_TREE_TARGETS="$(CLOCK_TREE_TARGETS)" ROUTED_DB=$(ROUTED_DB)
backend_common = flow/read_views.tcl flow/reports.tcl flow/6_settings.tcl flow/6_scenes.tcl flow/6_reports.tcl \
	$(BACKEND_HOOKS)

.PHONY: backend-clock backend-route backend-gds backend-checks backend-clock-trees backend-clock-slews \
	backend-hold-buffers backend-summary backend-check-bad

# 6 clock muxes, clock gate clones, the core clock's trunk, the trees, and repair at every corner in both modes
$(LAYOUT_DIR)/6_clock.key: $(LAYOUT_DIR)/5_legal.key $$(TYPICAL_LIB) $$(FAST_LIB) $$(SHIFT_SDC) $$(backend_common) \
		flow/6_clock_tree.tcl flow/6_gate_clones.tcl flow/spare_cells.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/6_clock.odb: $(LAYOUT_DIR)/6_clock.key $(LAYOUT_DIR)/5_legal.odb
	$(backend_env) $(call pnr_stage,flow/6_clock_tree.tcl,$(LAYOUT_DIR)/6_clock.log)

# the netlist with the gates' clones, for the equivalence check
$(LAYOUT_DIR)/6_clock.v: $(LAYOUT_DIR)/6_clock.odb
	@test -f $@ || { echo "$@ was not written by the clock tree stage"; exit 1; }

# 7 the scan enable tree's slew repair, then global route, repair on the routes, antennas; stops on overflow or
# timing far from met
$(LAYOUT_DIR)/7_enable.key: $(LAYOUT_DIR)/6_clock.key flow/7_scan_enable.tcl flow/scan_enable_tree.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/7_enable.odb: $(LAYOUT_DIR)/7_enable.key $(LAYOUT_DIR)/6_clock.odb
	$(backend_env) $(call pnr_stage,flow/7_scan_enable.tcl,$(LAYOUT_DIR)/7_enable.log)

$(LAYOUT_DIR)/7_route.key: $(LAYOUT_DIR)/7_enable.key flow/7_global_route.tcl flow/checks.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.key $(LAYOUT_DIR)/7_enable.odb
	$(backend_env) $(call pnr_stage,flow/7_global_route.tcl,$(LAYOUT_DIR)/7_route.log)

# 8 detailed route and fill
$(LAYOUT_DIR)/8_route.key: $(LAYOUT_DIR)/7_route.key flow/8_detail_route.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.key $(LAYOUT_DIR)/7_route.odb
	$(backend_env) $(call pnr_stage,flow/8_detail_route.tcl,$(LAYOUT_DIR)/8_route.log)

# The detailed route stage writes these beside its database. The recipe makes make read their dates again, so
# that the GDS and the checks that read them follow a new route in the same make call.
$(LAYOUT_DIR)/8_route.def $(LAYOUT_DIR)/8_route.v: $(LAYOUT_DIR)/8_route.odb
	@test -f $@ || { echo "$@ was not written by the detailed route stage"; exit 1; }

# 8e ECO on the routed database, where a release asks for it: repair on the extracted routes and an incremental
# route of the nets it touched. Such a release names 8_eco as its routed layout (ROUTED_DB and the rest below).
$(LAYOUT_DIR)/8_eco.key: $(LAYOUT_DIR)/8_route.key flow/8_eco.tcl flow/scan_enable_tree.tcl FORCE
	@$(content_key)

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.key $(LAYOUT_DIR)/8_route.odb
	$(backend_env) $(call pnr_stage,flow/8_eco.tcl,$(LAYOUT_DIR)/8_eco.log)

$(LAYOUT_DIR)/8_eco.def $(LAYOUT_DIR)/8_eco.v: $(LAYOUT_DIR)/8_eco.odb
	@test -f $@ || { echo "$@ was not written by the routed repair stage"; exit 1; }

# GDS of a routed layout, 8_route or 8_eco
$(LAYOUT_DIR)/8_%.gds: $(LAYOUT_DIR)/8_%.def scripts/stream_gds.py $$(CELL_GDS) $$(SRAM_GDS) $$(LAYOUT_TECH)
	$(STREAM_PYTHON) scripts/stream_gds.py --def $< --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
		--gds $(CELL_GDS) $(SRAM_GDS) --top pcmp --out $@.tmp
	mv $@.tmp $@

# The checks and the views read the routed layout named here, which another layout of the same floorplan can take.
ROUTED_DB ?= $(LAYOUT_DIR)/8_route.odb
ROUTED_DEF ?= $(LAYOUT_DIR)/8_route.def
ROUTED_NETLIST ?= $(LAYOUT_DIR)/8_route.v
ROUTED_GDS ?= $(LAYOUT_DIR)/8_route.gds
ROUTED_AREA ?= $(LAYOUT_DIR)/8_route.area

backend-clock: $(LAYOUT_DIR)/6_clock.odb
backend-route: $(ROUTED_DB)
backend-gds: $(ROUTED_GDS)

# 9 checks of the routed layout

# Insertion is the latest arrival of a clock's rising edge at a sink (registers, latches and macro clock pins,
# late and derated), skew its spread over the sinks, both at every corner.
CLOCK_TREE_CORNERS := ss tt ff
CLOCK_TREE_TARGETS := core_clk:3.5:0.6 adc_a_clk:3.0:0.5 adc_b_clk:3.0:0.5 pclk:3.0:0.5
CLOCK_TREE_MACRO_PINS := core_clk:16
clock_tree_check = $(PYTHON) scripts/clock_trees.py --corners $(CLOCK_TREE_CORNERS) \
	$(addprefix --target ,$(CLOCK_TREE_TARGETS)) $(addprefix --macro-pins ,$(CLOCK_TREE_MACRO_PINS))

# Hold buffers carry the repair's own names; each timing repair's new cells are recorded beside its stage.
HOLD_BUFFER_NAME := ^hold[0-9]+$$
HOLD_BUFFER_LIMIT_PCT := 8
NOT_STANDARD_CELLS := *__fill_* *__decap_* *__tapvpwrvgnd_*
HOLD_RECORDS := $(LAYOUT_DIR)/6_clock.repair_cells.tsv $(LAYOUT_DIR)/7_route.repair_cells.tsv
hold_buffer_check = $(PYTHON) scripts/hold_buffers.py --name '$(HOLD_BUFFER_NAME)' \
	--limit-pct $(HOLD_BUFFER_LIMIT_PCT) --not-cells $(foreach pattern,$(NOT_STANDARD_CELLS),'$(pattern)')

$(LAYOUT_DIR)/9_clock_trees.tsv: $(ROUTED_DB) flow/9_clock_trees.tcl $$(backend_common)
	$(backend_env) $(call pnr_stage,flow/9_clock_trees.tcl,$(LAYOUT_DIR)/9_clock_trees.log)

backend-clock-trees: $(LAYOUT_DIR)/9_clock_trees.tsv scripts/clock_trees.py
	set -o pipefail; $(clock_tree_check) --arrivals $< | tee $(LAYOUT_DIR)/9_clock_trees.txt

# The SDCs limit every net's slew, clock paths included: each clock network pin is held to its mode's limit.
$(LAYOUT_DIR)/9_clock_slews.tsv: $(LAYOUT_DIR)/9_clock_trees.tsv

# CLOCK_SLEW_BOUND, where set, holds every clock network pin under the SDC's limit too (an ECO's own bound).
CLOCK_SLEW_BOUND ?=
clock_slew_check = $(PYTHON) scripts/clock_slews.py --corners $(CLOCK_TREE_CORNERS) \
	$(if $(CLOCK_SLEW_BOUND),--bound $(CLOCK_SLEW_BOUND))

backend-clock-slews: $(LAYOUT_DIR)/9_clock_slews.tsv scripts/clock_slews.py
	set -o pipefail; $(clock_slew_check) --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --slews $< \
		| tee $(LAYOUT_DIR)/9_clock_slews.txt

backend-hold-buffers: $(ROUTED_DEF) scripts/hold_buffers.py
	set -o pipefail; $(hold_buffer_check) --def $< --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --records $(HOLD_RECORDS) \
		| tee $(LAYOUT_DIR)/9_hold_buffers.txt

# cell counts of the synthesized netlist and utilization of the routed layout
backend-summary: $(ROUTED_DB) scripts/design_summary.py
	set -o pipefail; $(PYTHON) scripts/design_summary.py --netlist $(LAYOUT_NETLIST) --area $(ROUTED_AREA) \
		--macro $(SRAM) | tee $(LAYOUT_DIR)/9_summary.txt

backend-checks: backend-clock-trees backend-clock-slews backend-hold-buffers backend-summary

# Each check must fail on its bad case and name every fault planted in it: this target passes only then.
# $(call expect_failure,NAME,COMMAND,CASE)
expect_failure = set +e; $(2) > $(LAYOUT_DIR)/$(1)_bad.txt 2>&1; status=$$?; set -e; cat $(LAYOUT_DIR)/$(1)_bad.txt; \
	test $$status -eq 1 || { echo "$(1): the check did not fail (exit $$status)"; exit 1; }; \
	while IFS= read -r fault; do \
		grep -qF -- "$$fault" $(LAYOUT_DIR)/$(1)_bad.txt || { echo "$(1): missed '$$fault'"; exit 1; }; \
	done < $(3)/expected.txt; \
	echo "$(1): the check failed and named all $$(wc -l < $(3)/expected.txt) planted faults"

CLOCK_TREES_BAD := tests/cases/clock_trees_bad
CLOCK_SLEWS_BAD := tests/cases/clock_slews_bad
CLOCK_SLEWS_BOUND_BAD := tests/cases/clock_slews_bound_bad
HOLD_BUFFERS_BAD := tests/cases/hold_buffers_bad

backend-check-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(call expect_failure,clock_trees,$(clock_tree_check) --arrivals $(CLOCK_TREES_BAD)/arrivals.tsv,$(CLOCK_TREES_BAD))
	@$(call expect_failure,clock_slews,$(clock_slew_check) --mode func=$(CLOCK_SLEWS_BAD)/func.sdc \
		--mode shift=$(CLOCK_SLEWS_BAD)/shift.sdc --slews $(CLOCK_SLEWS_BAD)/slews.tsv,$(CLOCK_SLEWS_BAD))
	@$(call expect_failure,clock_slews_bound,$(PYTHON) scripts/clock_slews.py --corners $(CLOCK_TREE_CORNERS) --bound 0.429 \
		--mode func=$(CLOCK_SLEWS_BOUND_BAD)/func.sdc --mode shift=$(CLOCK_SLEWS_BOUND_BAD)/shift.sdc \
		--slews $(CLOCK_SLEWS_BOUND_BAD)/slews.tsv,$(CLOCK_SLEWS_BOUND_BAD))
	@$(call expect_failure,hold_buffers,$(hold_buffer_check) --def $(HOLD_BUFFERS_BAD)/pcmp_bad.def \
		--lef $(HOLD_BUFFERS_BAD)/cells.lef --records $(HOLD_BUFFERS_BAD)/repair_cells.tsv,$(HOLD_BUFFERS_BAD))

# The clocked database as DEF, for a power estimate before routing
$(LAYOUT_DIR)/6_clock.def: $(LAYOUT_DIR)/6_clock.odb flow/write_def.tcl
	DB=$< DEF=$@ $(call pnr_stage,flow/write_def.tcl,$(LAYOUT_DIR)/6_clock_def.log)
