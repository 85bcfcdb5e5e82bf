# Release 1.1: the patched copy of the sources, its synthesis and its equivalence with the patched RTL

ECO_DIR := $(BUILD)/eco1
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_REPORTS := $(ECO_SYNTH_DIR)/pcmp
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pcmp.v
ECO_EQ_DIR := $(ECO_DIR)/eq

# patch refuses any hunk whose context does not match exactly
eco_patch = patch -d $(ECO_SOURCE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $(1)

.PHONY: eco-source eco-synth eco-equiv

# Sources
# The copy starts afresh every time. Its design.json names the copy's files from the project root,
# as the synthesis script and the sign-off command expect.
eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	@if grep '^+++ ' $(ECO_RTL_PATCH) | grep -v '^+++ b/rtl/'; then \
		echo "eco-source: $(ECO_RTL_PATCH) touches files outside rtl/"; exit 1; fi
	$(call eco_patch,$(ECO_RTL_PATCH))
	if [ -f $(ECO_TB_PATCH) ]; then $(call eco_patch,$(ECO_TB_PATCH)); fi
	$(PYTHON) eco/design.py design.json $(ECO_SOURCE) > $(ECO_DESIGN).new
	mv $(ECO_DESIGN).new $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(DESIGN_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_RTL_PATCH) \
		$(wildcard $(ECO_TB_PATCH)) eco/design.py
	$(MAKE) --no-print-directory eco-source

# Synthesis
# Same script, constraints and SRAM views as release 1.0. The registers are compared by name with
# those of release 1.0, and every register of 1.0 must still be there.
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_SCRIPT) \
		$(SYNTH_NETLIST) eco/registers.py
	rm -f $@
	$(call synthesize,pcmp,$(ECO_SYNTH_REPORTS),sdc=constraints/func.sdc netlist=$@.new design=$(ECO_DESIGN))
	$(PYTHON) eco/registers.py $(SYNTH_REPORTS) $(ECO_SYNTH_REPORTS) $(ECO_SYNTH_DIR)
	mv $@.new $@

eco-synth: $(ECO_SYNTH_NETLIST)

# Equivalence of the patched netlist with the patched RTL
eco-equiv: $(ECO_SYNTH_NETLIST) $(SRAM_LIB)
	$(call equivalence,$(ECO_SYNTH_NETLIST),$(ECO_EQ_DIR)/synth,$(ECO_SYNTH_REPORTS)/stages,,$(ECO_DESIGN))
