# Layout of a functional ECO on the routed database of the release before (flow/eco.mk)

# Import of the patched logic: its cones placed among the held cells of 1.0, the old cones swept, the new flops
# in the chains and on the clock trees
ECO_IMPORT_DIR ?= $(ECO_DIR)/flow
ECO_IMPORT_NETLIST ?= $(ECO_DIR)/synth/pcmp.v
ECO_IMPORT_CHANGED ?= $(ECO_DIR)/synth/changed_registers.txt
ECO_IMPORT_REGISTERS ?= $(ECO_DIR)/synth/pcmp/registers.tsv
ECO_IMPORT_DESIGN ?= $(ECO_DIR)/src/design.json
ECO_IMPORT_STAGES ?= $(ECO_DIR)/synth/pcmp/stages
ECO_IMPORT_START := $(ECO_START).odb
ECO_IMPORT_PREFIX := $(ECO_NAME)
ECO_IMPORT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# --no-patch brings the cones of changed registers in whole, --no-reuse cuts a cone only at registers, gates,
# macros, ports and constants
ECO_IMPORT_PATCH_FLAGS ?=

.PHONY: eco-import eco-import-equiv

# The edit, from the patched netlist and the routed database's own netlist. Registers whose next state differs
# from the database's on random values are brought in with those of the list, or alone where there is no list.
$(ECO_IMPORT_DIR)/1_import.edit.tcl: $(ECO_IMPORT_NETLIST) $(wildcard $(ECO_IMPORT_CHANGED)) $(ECO_IMPORT_REGISTERS) \
		$(ECO_START).v $(ECO_IMPORT_LIBERTY) $(SRAM_LIB) scripts/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --patched $(ECO_IMPORT_NETLIST) --database $(ECO_START).v \
		$(addprefix --changed ,$(wildcard $(ECO_IMPORT_CHANGED))) --registers $(ECO_IMPORT_REGISTERS) --liberty $(ECO_IMPORT_LIBERTY) \
		--macro-liberty $(SRAM_LIB) --prefix $(ECO_IMPORT_PREFIX) $(ECO_IMPORT_PATCH_FLAGS) --tcl $@.tmp \
		--cones $(ECO_IMPORT_DIR)/1_import.cones.tsv
	mv $@.tmp $@

# synthesis writes its register record beside the netlist
$(ECO_IMPORT_REGISTERS): $(ECO_IMPORT_NETLIST)
	@test -f $@ || { echo "$@ was not written with the patched netlist"; exit 1; }

$(ECO_IMPORT_DIR)/1_import.key: $(ECO_START).key $(ECO_IMPORT_DIR)/1_import.edit.tcl flow/eco_1_import.tcl $(ECO_SETTINGS) FORCE
	@$(content_key)

$(ECO_IMPORT_DIR)/1_import.odb: $(ECO_IMPORT_DIR)/1_import.key $(ECO_IMPORT_START)
	$(layout_env) ECO_IMPORT_DIR=$(ECO_IMPORT_DIR) ECO_IMPORT_START=$(ECO_IMPORT_START) ECO_SETTINGS=$(ECO_SETTINGS) \
		ECO_IMPORT_EDIT=$(ECO_IMPORT_DIR)/1_import.edit.tcl $(call pnr_stage,flow/eco_1_import.tcl,$(ECO_IMPORT_DIR)/1_import.log)

$(ECO_IMPORT_DIR)/1_import.def $(ECO_IMPORT_DIR)/1_import.v $(ECO_IMPORT_DIR)/scan_chains.txt \
		$(ECO_IMPORT_DIR)/1_import.touched_nets.txt: $(ECO_IMPORT_DIR)/1_import.odb
	@test -f $@ || { echo "$@ was not written by the import stage"; exit 1; }

eco-import: $(ECO_IMPORT_DIR)/1_import.odb
	@cat $(ECO_IMPORT_DIR)/1_import.summary.txt

# The imported netlist against the patched RTL, in the functional mode as for release 1.0
eco-import-equiv: $(ECO_IMPORT_DIR)/1_import.v $(SRAM_LIB)
	$(call equivalence,$(ECO_IMPORT_DIR)/1_import.v,$(ECO_IMPORT_DIR)/equiv/import,$(ECO_IMPORT_STAGES),,$(ECO_IMPORT_DESIGN))

# Repair of the patched logic, incremental route, fill and GDS
# The stage reads 1_import.odb, its list of touched nets and its scan chains from ECO_ROUTE_DIR, the floorplan
# data of release 1.0, and the start layout's cells, slack and sign-off parasitics from the release before.
ECO_ROUTE_DIR ?= $(ECO_DIR)/flow
ECO_ROUTE_PLAN := $(BUILD)/flow/floorplan_plan.tcl
ECO_ROUTE_START_DEF := $(ECO_START).def
ECO_ROUTE_START_SLACK := $(ECO_START).slack
ECO_ROUTE_SPEF_DIR ?= $(ECO_START_SPEF)
ECO_ROUTE_SPEF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_ROUTE_SPEFS = $(if $(ECO_ROUTE_SPEF_DIR),$(ECO_ROUTE_SPEF_CORNERS:%=$(ECO_ROUTE_SPEF_DIR)/%.spef))
ECO_ROUTE_HOOKS := tools/eco_route_hooks.tcl
ECO_ROUTE_THREADS := 8

eco_route_env = $(backend_env) FLOW_DIR=$(ECO_ROUTE_DIR) START_PLAN=$(ECO_ROUTE_PLAN) \
	START_DEF=$(ECO_ROUTE_START_DEF) START_SLACK=$(ECO_ROUTE_START_SLACK) START_SPEF_DIR=$(ECO_ROUTE_SPEF_DIR) \
	ECO_ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) ECO_SETTINGS=$(ECO_SETTINGS) MOVE_BASE_DEF=$(ECO_MOVE_BASE_DEF) PYTHON=$(PYTHON)

.PHONY: eco-route eco-gds

$(ECO_ROUTE_DIR)/2_route.key: $(ECO_ROUTE_DIR)/1_import.odb $(ECO_ROUTE_DIR)/1_import.touched_nets.txt \
		$(ECO_ROUTE_START_DEF) $(ECO_ROUTE_PLAN) $(ECO_ROUTE_START_SLACK) \
		$(ECO_ROUTE_SPEFS) $(ECO_ROUTE_HOOKS) $(ECO_SETTINGS) $(ECO_MOVE_BASE_DEF) $$(SLOW_LIB) $$(TYPICAL_LIB) $$(FAST_LIB) $$(FUNC_SDC) $$(SHIFT_SDC) \
		$$(SDC_HELPER) $$(backend_common) flow/checks.tcl flow/eco_2_route.tcl scripts/eco_spef.py FORCE
	@$(content_key)

$(ECO_ROUTE_DIR)/2_route.odb: PNR_THREADS = $(ECO_ROUTE_THREADS)
$(ECO_ROUTE_DIR)/2_route.odb: $(ECO_ROUTE_DIR)/2_route.key
	$(eco_route_env) $(call pnr_stage,flow/eco_2_route.tcl,$(ECO_ROUTE_DIR)/2_route.log)

$(ECO_ROUTE_DIR)/2_route.def $(ECO_ROUTE_DIR)/2_route.v $(ECO_ROUTE_DIR)/2_route.slack \
		$(ECO_ROUTE_DIR)/2_route.repair_cells.tsv $(ECO_ROUTE_DIR)/2_route.movable_cells.txt \
		$(ECO_ROUTE_DIR)/2_route.moved_cells.txt: $(ECO_ROUTE_DIR)/2_route.odb
	@test -f $@ || { echo "$@ was not written by the ECO route stage"; exit 1; }

# streamed as release 1.0's layout is, with the same script and views
$(ECO_ROUTE_DIR)/2_route.gds: $(ECO_ROUTE_DIR)/2_route.def scripts/stream_gds.py $$(CELL_GDS) $$(SRAM_GDS) $$(LAYOUT_TECH)
	$(STREAM_PYTHON) scripts/stream_gds.py --def $< --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
		--gds $(CELL_GDS) $(SRAM_GDS) --top pcmp --out $@.tmp
	mv $@.tmp $@

eco-route: $(ECO_ROUTE_DIR)/2_route.odb
	@cat $(ECO_ROUTE_DIR)/2_route.figures $(ECO_ROUTE_DIR)/2_route.report

eco-gds: $(ECO_ROUTE_DIR)/2_route.gds

# Release 1.0's own checks on the ECO layout
# Each check runs through its own recipe with the ECO's files in place of 1.0's, and writes to ECO_ROUTE_CHECKS.
# The sub-makes take the ECO's layout and chain list as they stand (-o), because with LAYOUT_DIR moved the rules
# that build them would point at a release build in the wrong folder, and the checks' own outputs are cleared
# first, so that each runs again on the layout of the day.
ECO_ROUTE_CHECKS := $(ECO_ROUTE_DIR)/3_checks
ECO_ROUTE_SOURCE ?= $(ECO_DIR)/src
ECO_ROUTE_SYNTH_NETLIST ?= $(ECO_DIR)/synth/pcmp.v
ECO_ROUTE_VIEWS ?= $(ECO_DIR)/views
ECO_ROUTE_HOLD_RECORDS := $(ECO_START_REPAIRS) $(ECO_ROUTE_DIR)/2_route.repair_cells.tsv
eco_route_files = $(addprefix $(ECO_ROUTE_DIR)/,2_route.odb 2_route.def 2_route.v 2_route.gds scan_chains.txt)
eco_route_layout = ROUTED_DB=$(ECO_ROUTE_DIR)/2_route.odb ROUTED_DEF=$(ECO_ROUTE_DIR)/2_route.def \
	ROUTED_NETLIST=$(ECO_ROUTE_DIR)/2_route.v ROUTED_GDS=$(ECO_ROUTE_DIR)/2_route.gds
eco_route_make = $(MAKE) --no-print-directory $(addprefix -o ,$(eco_route_files)) $(eco_route_layout)

.PHONY: eco-checks eco-views eco-views-check

eco-checks: $(eco_route_files)
	rm -rf $(ECO_ROUTE_CHECKS) $(ECO_ROUTE_DIR)/2_route.check && mkdir -p $(ECO_ROUTE_CHECKS)
	$(eco_route_make) LAYOUT_DIR=$(ECO_ROUTE_CHECKS) HOLD_RECORDS="$(ECO_ROUTE_HOLD_RECORDS)" \
		backend-clock-trees backend-clock-slews backend-hold-buffers backend-hold-report
	$(eco_route_make) LAYOUT_DIR=$(ECO_ROUTE_DIR) LAYOUT_NETLIST=$(ECO_ROUTE_SYNTH_NETLIST) \
		LAYOUT_CHAINS=$(ECO_ROUTE_DIR)/scan_chains.txt LAYOUT_CHAINS_STAGE=$(ECO_ROUTE_DIR)/scan_chains.txt \
		$(ECO_ROUTE_DIR)/2_route.check
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(ECO_ROUTE_DIR)/2_route.v \
		SCAN_SHIFT_CHAINS=$(ECO_ROUTE_DIR)/scan_chains.txt SCAN_SHIFT_DIR=$(ECO_ROUTE_CHECKS)/scan_shift
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_ROUTE_SOURCE)/design.json XCHECK_RTL=$(ECO_ROUTE_SOURCE)/rtl \
		XCHECK_DIR=$(ECO_ROUTE_CHECKS)/xcheck
	$(MAKE) --no-print-directory bench-four-state BENCH4_DESIGN=$(ECO_ROUTE_SOURCE)/design.json \
		BENCH4_RTL=$(ECO_ROUTE_SOURCE)/rtl BENCH4_INCLUDE=$(ECO_ROUTE_SOURCE)/tb BENCH4_DIR=$(ECO_ROUTE_CHECKS)/bench_four_state
	$(MAKE) --no-print-directory eco-views-check

# The clock trees against the release before's figures, for an ECO that must not give them away (ECO_CHECK_BOUNDS):
# the same checks on the arrivals and slews that eco-checks wrote, with the bounds in place of the targets
.PHONY: eco-margins
ECO_MARGINS := $(ECO_ROUTE_CHECKS)/margins
eco-margins: $(ECO_ROUTE_CHECKS)/9_clock_trees.tsv $(ECO_ROUTE_CHECKS)/9_clock_slews.tsv
	@test -n '$(ECO_CHECK_BOUNDS)' || { echo "eco-margins: ECO=$(ECO) sets no bounds"; exit 1; }
	rm -rf $(ECO_MARGINS) && mkdir -p $(ECO_MARGINS) && cp $^ $(ECO_MARGINS)/
	$(MAKE) --no-print-directory -k -o $(ECO_MARGINS)/9_clock_trees.tsv -o $(ECO_MARGINS)/9_clock_slews.tsv \
		$(addprefix -o ,$(eco_route_files)) $(eco_route_layout) LAYOUT_DIR=$(ECO_MARGINS) $(ECO_CHECK_BOUNDS) \
		backend-clock-trees backend-clock-slews

# Views of the ECO's release, built and checked by the recipes that build release 1.0's
eco-views: $(eco_route_files)
	$(eco_route_make) VIEWS_DIR=$(ECO_ROUTE_VIEWS) block-views

eco-views-check: eco-views
	$(eco_route_make) VIEWS_DIR=$(ECO_ROUTE_VIEWS) block-views-check
