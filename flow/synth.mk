# Synthesis of pcmp, its units alone, and equivalence with the RTL

SYNTH_DIR := $(BUILD)/synth
SYNTH_REPORTS := $(SYNTH_DIR)/pcmp
SYNTH_NETLIST := $(SYNTH_DIR)/pcmp.v
SYNTH_SDC := $(SYNTH_DIR)/pcmp.sdc
EQ_DIR := $(BUILD)/eq

# the design's description; a patched copy of the sources names its own
DESIGN_JSON ?= design.json
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_SOURCES := $(wildcard rtl/*.sv)

# the functional constraints; a release at other clocks names its own
FUNC_SDC ?= constraints/func.sdc

# Run-time copies of the SRAM's views
# The Liberty loses the 0.04 ns limit on the address and mask pins, which no cell meets. The SDC holds every net to
# its own limit instead. The LEF gains a gate area on every input pin, which the kit's abstract lacks, so that
# antenna repair sees the nets into the macros.
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(SYNTH_DIR)/views
SRAM_LIB := $(SRAM_VIEWS)/$(SRAM).lib
SRAM_LEF := $(SRAM_VIEWS)/$(SRAM).lef

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

.PHONY: sram-views synth synth-units equiv signoff-early-synth
sram-views: $(SRAM_LIB) $(SRAM_LEF)

# Whole design, functional constraints
$(SYNTH_NETLIST): $(DESIGN_JSON) $(DESIGN_FILES) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_SCRIPT)
	rm -f $@
	$(call synthesize,pcmp,$(SYNTH_REPORTS),sdc=$(FUNC_SDC) netlist=$@ design=$(DESIGN_JSON))

$(SYNTH_SDC): $(FUNC_SDC)
	cp $< $@

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Units alone, for early sizes and timing
UNITS ?= $(filter-out pcmp pcmp_% %_pkg,$(basename $(notdir $(RTL_SOURCES))))

$(SYNTH_DIR)/units/%/results.txt: $(RTL_SOURCES) $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_SCRIPT)
	-$(call synthesize,$*,$(@D),unit=1)

synth-units: $(UNITS:%=$(SYNTH_DIR)/units/%/results.txt)
	$(call unit_table,$(UNITS),$(SYNTH_DIR)/units) | tee $(SYNTH_DIR)/units.txt

# Equivalence with the RTL; EQ_NETLIST and EQ_NAME take a later netlist, such as the placed one after the scan stitch
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth

equiv: $(EQ_NETLIST) $(SRAM_LIB)
	$(call equivalence,$(EQ_NETLIST),$(EQ_DIR)/$(EQ_NAME),$(SYNTH_REPORTS)/stages,,$(filter-out design.json,$(DESIGN_JSON)))

# A unit's netlist from synth-units against its own RTL
equiv-unit-%: $(SYNTH_DIR)/units/%/results.txt
	$(call equivalence,$(SYNTH_DIR)/units/$*/$*.v,$(EQ_DIR)/units/$*,$(SYNTH_DIR)/units/$*/stages,$*)

# Constraints against the synthesized netlist, before any layout
signoff-early-synth: $(SYNTH_NETLIST) sram-views
	signoff run signoff/pcmp.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early
