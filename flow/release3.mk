# Release 3.0: release 2.0's function on a smaller outline, sized at 60% utilization with the PLL's keep-out at 2.0's
# size, built from synthesis to GDS by release 1.0's flow on 2.0's copy of the sources (build/r2/src) into build/r3.
# make r3-TARGET runs release 1.0's TARGET with 3.0's settings, so that `make r3-layout-ci` is 3.0's flow through
# legal placement and `make r3-signoff-own` its layout with every own check.

R3_DIR := $(BUILD)/r3
R3_OUTLINE := flow/outline_3.0.tcl
# 2.0's settings, then the derivative's, then its frozen outline
R3_SETTINGS := flow/settings_2.0.tcl flow/settings_3.0.tcl $(R3_OUTLINE)

# The routed layout is the routed repair stage's (8_eco): the detailed router took the scan enable branch to the
# top of hist1's west channel round hist0, 1,450 um in place of the global route's 560, and left it at 0.76 ns
# against the SDC's 0.5 ns (runs/flow_3_0.rst).
R3_ROUTED = ROUTED_DB=$(R3_DIR)/flow/8_eco.odb ROUTED_DEF=$(R3_DIR)/flow/8_eco.def ROUTED_NETLIST=$(R3_DIR)/flow/8_eco.v \
	ROUTED_GDS=$(R3_DIR)/flow/8_eco.gds ROUTED_AREA=$(R3_DIR)/flow/8_eco.area

r3_make = $(MAKE) --no-print-directory BUILD=$(R3_DIR) DESIGN_JSON=$(R2_DESIGN) RELEASE_SETTINGS="$(R3_SETTINGS)" \
	SIGNOFF_CONFIG=signoff/pcmp_3.toml SCAN_SHIFT_RESETS=1 VIEWS_IDLE_INPUTS=shift:presetn LAYOUT_OUTLINE=$(R3_OUTLINE) $(R3_ROUTED) \
	LAYOUT_OUTLINE_FROZEN="with the derivative's outline, release 3.0" \
	LAYOUT_POWER_SOURCES=flow/power_sources_3.0.toml LAYOUT_PICTURE=doc/layout_3_0.png \
	LAYOUT_CHECK_BAD=keepout-check-bad \
	XCHECK_DESIGN=$(R2_DESIGN) XCHECK_RTL=$(R2_SOURCE)/rtl \
	BENCH4_DESIGN=$(R2_DESIGN) BENCH4_RTL=$(R2_SOURCE)/rtl BENCH4_INCLUDE=$(R2_SOURCE)/tb

r3-%: $(R2_DESIGN)
	$(r3_make) $*

# CI: 3.0's flow through legal placement, with the floorplan and scan check on it and the check's keep-out bad case
.PHONY: r3-layout-ci r3-signoff-own r3-synth-compare r3-equiv-2.0
r3-layout-ci: $(R2_DESIGN)
	$(r3_make) LAYOUT_CI_STAGE=5_legal layout-ci

# Through global route, for the estimate of the floorplan study
.PHONY: r3-global-route
r3-global-route: $(R2_DESIGN)
	$(r3_make) $(R3_DIR)/flow/7_route.odb

# The floorplan and scan check on a stage's DEF: make r3-check-5_legal, r3-check-8_eco
r3-check-%: $(R2_DESIGN)
	$(r3_make) $(R3_DIR)/flow/$*.check

# 3.0's synthesis is 2.0's: the same copy, script, constraints and views, so the netlists must be equal byte for byte
r3-synth-compare: $(R2_DESIGN)
	$(r2_make) synth
	$(r3_make) synth
	cmp $(R2_DIR)/synth/pcmp.v $(R3_DIR)/synth/pcmp.v
	@echo "r3-synth-compare: 3.0's synthesized netlist is 2.0's, byte for byte"

# 3.0's final netlist against 2.0's RTL
r3-equiv-2.0: $(R2_DESIGN)
	$(r3_make) equiv EQ_NETLIST=$(R3_DIR)/flow/8_eco.v EQ_NAME=routed_against_2_0

# 3.0's layout to GDS with release 1.0's own checks and views, the keep-out bad case, and the final netlist's proof
r3-signoff-own: $(R2_DESIGN)
	$(MAKE) --no-print-directory r3-synth-compare
	$(r3_make) signoff-own keepout-check-bad
	$(MAKE) --no-print-directory r3-equiv-2.0

# The floorplan check must fail on 3.0's own placement with the keep-out drawn as a square of a third of the new core
# height plus its halo, as the base outline's rule would size it, and name each fault in the expected list. The bad
# layout is made from the legal placement by tests/cases/floorplan_bad_3_0/third_keepout.py.
KEEPOUT_BAD_CASE := tests/cases/floorplan_bad_3_0
.PHONY: keepout-check-bad
keepout-check-bad: $(LAYOUT_DIR)/5_legal.def $(LAYOUT_CHAINS_STAGE)
	$(PYTHON) $(KEEPOUT_BAD_CASE)/third_keepout.py --def $< --settings $(LAYOUT_SETTINGS) \
		--out $(LAYOUT_DIR)/keepout_bad.def
	@set +e; $(layout_check) --def $(LAYOUT_DIR)/keepout_bad.def --netlist $(LAYOUT_NETLIST) --chains $(LAYOUT_CHAINS) \
		> $(LAYOUT_DIR)/keepout_bad.txt 2>&1; \
	status=$$?; set -e; cat $(LAYOUT_DIR)/keepout_bad.txt; \
	test $$status -eq 1 || { echo "keepout-check-bad: the check did not fail (exit $$status)"; exit 1; }; \
	while IFS= read -r fault; do \
		grep -qF -- "$$fault" $(LAYOUT_DIR)/keepout_bad.txt || { echo "keepout-check-bad: missed '$$fault'"; exit 1; }; \
	done < $(KEEPOUT_BAD_CASE)/expected.txt; \
	echo "keepout-check-bad: the check failed on the third-of-height keep-out and named all $$(wc -l < $(KEEPOUT_BAD_CASE)/expected.txt) faults"

# A power estimate of the clocked database, before routing, on the workload's activity, as for release 2.0
# (r2-power-clocked): the sign-off's power check writes the activity and then fails for want of routed wires.
R3_CLOCKED_SIGNOFF := $(BUILD)/signoff-r3-clocked
.PHONY: r3-power-clocked
r3-power-clocked: $(R2_DESIGN)
	$(call power_clocked,$(r3_make),$(R3_DIR),signoff/pcmp_3.toml,$(R3_CLOCKED_SIGNOFF))

# The estimate of the floorplan study on the globally routed database, for 3.0 and for 2.0 alike: the trees and
# clock slews at every corner, and the hold buffers' share of the cell area, into build/r3/estimate and
# build/r2/estimate (doc/floorplan.rst, Release 3.0). Wires are those of the global route, estimated.
# $(call route_estimate,RELEASE MAKE,RELEASE DIR)
route_estimate = $(1) $(2)/flow/7_route.odb && \
	mkdir -p $(2)/estimate && cp $(2)/flow/floorplan_plan.tcl $(2)/estimate/ && \
	DB=$(2)/flow/7_route.odb DEF=$(2)/estimate/7_route.def $(call pnr_stage,flow/write_def.tcl,$(2)/estimate/7_route_def.log) && \
	$(1) LAYOUT_DIR=$(2)/estimate ROUTED_DB=$(2)/flow/7_route.odb ROUTED_DEF=$(2)/estimate/7_route.def \
		HOLD_RECORDS="$(2)/flow/6_clock.repair_cells.tsv $(2)/flow/7_route.repair_cells.tsv" \
		backend-clock-trees backend-clock-slews backend-hold-buffers

.PHONY: r3-estimate
r3-estimate: $(R2_DESIGN)
	$(call route_estimate,$(r2_make),$(R2_DIR))
	$(call route_estimate,$(r3_make),$(R3_DIR))

# Congestion maps of 2.0's and 3.0's global routes side by side (doc/congestion_2_0_3_0.png and
# doc/congestion_vertical_2_0_3_0.png, generated here). The committed pictures are those of the floorplan study,
# drawn before 3.0's repair margins were settled; today's global route of 3.0 draws the same map within a few
# gcells (mean use 0.448 against the study's 0.449).
R3_CONGESTION_PICTURE := doc/congestion_2_0_3_0.png
# the same on the vertical layers alone, which carry the history channels' nets along them
R3_CONGESTION_VERTICAL := doc/congestion_vertical_2_0_3_0.png
.PHONY: r3-congestion-map
r3-congestion-map: $(R2_DESIGN)
	$(r2_make) $(R2_DIR)/flow/7_route.odb
	$(r3_make) $(R3_DIR)/flow/7_route.odb
	$(r2_make) congestion-table CONGESTION_DB=$(R2_DIR)/flow/7_route.odb CONGESTION_TABLE=$(R2_DIR)/congestion.tsv
	$(r3_make) congestion-table CONGESTION_DB=$(R3_DIR)/flow/7_route.odb CONGESTION_TABLE=$(R3_DIR)/congestion.tsv
	$(PYTHON) scripts/congestion_map.py --map 2.0 $(R2_DIR)/congestion.tsv $(R2_DIR)/flow/floorplan_plan.json \
		--map 3.0 $(R3_DIR)/congestion.tsv $(R3_DIR)/flow/floorplan_plan.json --out $(R3_CONGESTION_PICTURE) \
		| tee $(R3_DIR)/congestion.txt
	$(PYTHON) scripts/congestion_map.py --map 2.0 $(R2_DIR)/congestion.tsv $(R2_DIR)/flow/floorplan_plan.json \
		--map 3.0 $(R3_DIR)/congestion.tsv $(R3_DIR)/flow/floorplan_plan.json --layers met2 met4 \
		--out $(R3_CONGESTION_VERTICAL) | tee -a $(R3_DIR)/congestion.txt

# the table of one release's global route, with that release's settings
.PHONY: congestion-table
congestion-table:
	$(layout_views) DB=$(CONGESTION_DB) OUT=$(CONGESTION_TABLE) \
		$(call pnr_stage,scripts/congestion_map.tcl,$(CONGESTION_TABLE).log)

# Setup at the enables of the macros' port gates, as for 2.0 (r2-gate-enables), on 3.0's routed layout and the
# sign-off's parasitics; figures through the macros rest on their typical-only Liberty
R3_GATE_ENABLES := $(R3_DIR)/gate_enables.txt
.PHONY: r3-gate-enables
r3-gate-enables:
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) LIBERTY=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
		DEF=$(R3_DIR)/flow/8_eco.def SPEF=$(BUILD)/signoff-r3/parasitics/ss_100C_1v60.spef SDC=$(FUNC_SDC) \
		PINS='u_mtau.*.u_clock*_gate.gate/GATE' OUT=$(R3_GATE_ENABLES) \
		$(LAYOUT_VIEWER) -no_init -no_splash -exit -threads 1 scripts/gate_enables.tcl > $(R3_DIR)/gate_enables.log 2>&1 \
		|| { tail -20 $(R3_DIR)/gate_enables.log; exit 1; }
	@grep '^gate_enables:' $(R3_DIR)/gate_enables.log
	@head -6 $(R3_GATE_ENABLES)

# The clock network and the rest by part on 3.0's routed layout with its sign-off run's files, beside 2.0's
# (make r2-clock-power-check); no bound of its own
.PHONY: r3-clock-power
r3-clock-power:
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_DEF=$(R3_DIR)/flow/8_eco.def \
		CLOCK_POWER_SIGNOFF=$(BUILD)/signoff-r3 CLOCK_POWER_DIR=$(R3_DIR)/clock_power > /dev/null
	@cat $(R3_DIR)/clock_power/clock_power.txt
