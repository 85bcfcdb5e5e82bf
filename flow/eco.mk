# Functional ECOs: each release's patches, build folder and start
# ECO=1 (the default) is release 1.1, made on release 1.0's routed database; ECO=2 is release 1.2, made on 1.1's;
# ECO=3 is release 1.3, a timing ECO on 1.2's, with 1.2's RTL.
# Every ECO runs the same stages with these settings, so `make eco-import ECO=2` is 1.2's import stage.

ECO ?= 1
ECO_NAME := eco$(ECO)
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_RELEASE_1 := 1.1
ECO_RELEASE_2 := 1.2
ECO_RELEASE_3 := 1.3
ECO_RELEASE := $(ECO_RELEASE_$(ECO))
ECO_START_RELEASE_1 := 1.0
ECO_START_RELEASE_2 := 1.1
ECO_START_RELEASE_3 := 1.2
ECO_START_RELEASE := $(ECO_START_RELEASE_$(ECO))
ifeq ($(ECO_RELEASE),)
$(error ECO=$(ECO) names no release)
endif

# Patches, applied in order to a copy of rtl/, tb/ and design.json
# The last bench patch of each chain takes the clock periods as run arguments (eco/tb3.patch on 1.2's bench, and the
# same without the register decode sweep, eco/tb3_1_1.patch, on 1.1's).
ECO_RTL_PATCHES_1 := eco/rtl.patch
ECO_TB_PATCHES_1 := eco/tb.patch eco/tb3_1_1.patch
ECO_RTL_PATCHES_2 := $(ECO_RTL_PATCHES_1) eco/rtl2.patch
ECO_TB_PATCHES_2 := eco/tb.patch eco/tb2.patch eco/tb3.patch
# release 1.3 changes no RTL and no bench
ECO_RTL_PATCHES_3 := $(ECO_RTL_PATCHES_2)
ECO_TB_PATCHES_3 := $(ECO_TB_PATCHES_2)
ECO_RTL_PATCHES := $(ECO_RTL_PATCHES_$(ECO))
ECO_TB_PATCHES := $(ECO_TB_PATCHES_$(ECO))

# The release that the ECO starts from: its synthesis, routed stage and sign-off parasitics
ECO_BASE_SYNTH_1 := $(BUILD)/synth
ECO_START_DIR_1 := $(BUILD)/flow
ECO_START_STAGE_1 := 8_route
ECO_START_SPEF_1 := $(BUILD)/signoff-full/parasitics
ECO_BASE_SYNTH_2 := $(BUILD)/eco1/synth
ECO_START_DIR_2 := $(BUILD)/eco1/flow
ECO_START_STAGE_2 := 2_route
ECO_START_SPEF_2 := $(BUILD)/signoff-eco1/parasitics
ECO_BASE_SYNTH_3 := $(BUILD)/eco2/synth
ECO_START_DIR_3 := $(BUILD)/eco2/flow
ECO_START_STAGE_3 := 2_route
ECO_START_SPEF_3 := $(BUILD)/signoff-eco2/parasitics

ECO_BASE_NETLIST := $(ECO_BASE_SYNTH_$(ECO))/pcmp.v
ECO_BASE_REPORTS := $(ECO_BASE_SYNTH_$(ECO))/pcmp
ECO_START := $(ECO_START_DIR_$(ECO))/$(ECO_START_STAGE_$(ECO))
ECO_START_SPEF := $(ECO_START_SPEF_$(ECO))

# Settings of the import and route stages, for a release that has its own
ECO_SETTINGS_2 := flow/eco_settings_1.2.tcl
ECO_SETTINGS_3 := flow/eco_settings_1.3.tcl
ECO_SETTINGS ?= $(ECO_SETTINGS_$(ECO))

# A timing ECO moves only cells that the base release lacks: that release's routed DEF
ECO_MOVE_BASE_DEF_3 := $(BUILD)/flow/8_route.def
ECO_MOVE_BASE_DEF := $(ECO_MOVE_BASE_DEF_$(ECO))

# The bounds of make eco-margins, for an ECO that must not give away the release before's clock trees: release 1.3
# holds the core tree at ss and the clock network slew to release 1.2's figures (build/eco2/flow/3_checks,
# 9_clock_trees.tsv and 9_clock_slews.tsv), the other trees to release 1.0's targets
ECO_CHECK_BOUNDS_3 := CLOCK_TREE_TARGETS="core_clk:3.341645:0.439498 adc_a_clk:3.0:0.5 adc_b_clk:3.0:0.5 pclk:3.0:0.5" \
	CLOCK_SLEW_BOUND=0.4289
ECO_CHECK_BOUNDS := $(ECO_CHECK_BOUNDS_$(ECO))

# Hold and setup repair cells of every stage that the start went through
ECO_START_REPAIRS_1 := $(BUILD)/flow/6_clock.repair_cells.tsv $(BUILD)/flow/7_route.repair_cells.tsv
ECO_START_REPAIRS_2 := $(ECO_START_REPAIRS_1) $(BUILD)/eco1/flow/2_route.repair_cells.tsv
ECO_START_REPAIRS_3 := $(ECO_START_REPAIRS_2) $(BUILD)/eco2/flow/2_route.repair_cells.tsv
ECO_START_REPAIRS := $(ECO_START_REPAIRS_$(ECO))

# make eco2-STAGE brings release 1.1's files up to date, then runs STAGE for release 1.2
ECO_FILES = $(ECO_DIR)/synth/pcmp.v $(addprefix $(ECO_DIR)/flow/,2_route.odb 2_route.def 2_route.v 2_route.slack \
	2_route.repair_cells.tsv scan_chains.txt)

.PHONY: eco-files
eco-files: $(ECO_FILES)

eco2-%:
	$(MAKE) --no-print-directory ECO=1 eco-files
	$(MAKE) --no-print-directory ECO=2 eco-$*

# make eco3-STAGE brings releases 1.1 and 1.2 up to date, then runs STAGE for release 1.3
eco3-%:
	$(MAKE) --no-print-directory ECO=1 eco-files
	$(MAKE) --no-print-directory ECO=2 eco-files
	$(MAKE) --no-print-directory ECO=3 eco-$*
