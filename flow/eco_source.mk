# Functional ECO: the patched copy of the sources, its synthesis and its equivalence with the patched RTL
# The release, its patches and its start are set in flow/eco.mk.

ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_REPORTS := $(ECO_SYNTH_DIR)/pcmp
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pcmp.v
ECO_EQ_DIR := $(ECO_DIR)/eq

# $(call source_patch,DIR,PATCH): patch refuses any hunk whose context does not match exactly
source_patch = patch -d $(1) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $(2)

# $(call copy_sources,DIR,RTL PATCHES,BENCH PATCHES): a fresh copy of rtl/, tb/ and design.json in DIR with the
# patches applied in order, and its design.json naming the copy's files from the project root, as the synthesis
# script and the sign-off command expect; the copy fails where a file of its rtl/ holds more than one module
# (flow/one_module.mk)
copy_sources = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb design.json $(1)/ && \
	for file in $(2); do \
		if grep '^+++ ' $$file | grep -v '^+++ b/rtl/'; then echo "$$file touches files outside rtl/"; exit 1; fi; \
	done && \
	$(foreach file,$(2) $(3),$(call source_patch,$(1),$(file)) && ) \
	$(PYTHON) eco/design.py $(1)/design.json $(1) > $(1)/design.json.new && \
	mv $(1)/design.json.new $(1)/design.json && \
	$(PYTHON) scripts/one_module.py $(1)/rtl

.PHONY: eco-source eco-synth eco-equiv

# Sources, a copy that starts afresh every time
eco-source:
	$(call copy_sources,$(ECO_SOURCE),$(ECO_RTL_PATCHES),$(ECO_TB_PATCHES))

$(ECO_DESIGN): design.json $(DESIGN_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_RTL_PATCHES) \
		$(ECO_TB_PATCHES) eco/design.py
	$(MAKE) --no-print-directory eco-source

# Synthesis
# Same script, constraints and SRAM views as release 1.0. The registers are compared by name with
# those of the release before, and every register of that release must still be there.
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_SCRIPT) \
		$(ECO_BASE_NETLIST) eco/registers.py
	rm -f $@
	$(call synthesize,pcmp,$(ECO_SYNTH_REPORTS),sdc=constraints/func.sdc netlist=$@.new design=$(ECO_DESIGN))
	$(PYTHON) eco/registers.py $(ECO_BASE_REPORTS) $(ECO_SYNTH_REPORTS) $(ECO_SYNTH_DIR) $(ECO_START_RELEASE)
	mv $@.new $@

eco-synth: $(ECO_SYNTH_NETLIST)

# Equivalence of the patched netlist with the patched RTL
eco-equiv: $(ECO_SYNTH_NETLIST) $(SRAM_LIB)
	$(call equivalence,$(ECO_SYNTH_NETLIST),$(ECO_EQ_DIR)/synth,$(ECO_SYNTH_REPORTS)/stages,,$(ECO_DESIGN))

# Unit testbench of the slot grid in the simulator of the unit benches, on the patched copy
ECO_UNIT_DIR := $(ECO_SOURCE)/unit
ECO_UNIT_BAD_PATCH := tests/cases/eco_unit_bad/stop_close.patch
ECO_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# $(call eco_unit,RTL DIR,BUILD DIR): build and run, the log in BUILD DIR/run.log
eco_unit = rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--build-jobs 2 -Mdir $(2)/obj --top-module restart_gap_tb -o restart_gap_tb \
		$(1)/pcmp_clock_gate.sv $(1)/restart_gap.sv eco/restart_gap_tb.sv \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 && \
	{ $(2)/obj/restart_gap_tb > $(2)/run.log 2>&1; true; }

.PHONY: eco-unit eco-unit-bad

eco-unit: $(ECO_DESIGN)
	$(call eco_unit,$(ECO_SOURCE)/rtl,$(ECO_UNIT_DIR))
	@grep -v '^- ' $(ECO_UNIT_DIR)/run.log
	@grep -q '^UNIT PASS' $(ECO_UNIT_DIR)/run.log && ! grep -q '^UNIT FAIL\|^ERROR' $(ECO_UNIT_DIR)/run.log

# Passes only when the bench fails on the slot grid with a planted fault: a stop in the cycle of a
# closing word that adds to the closed gap instead of opening a new one
eco-unit-bad: $(ECO_DESIGN)
	rm -rf $(ECO_UNIT_DIR)-bad && mkdir -p $(ECO_UNIT_DIR)-bad/tree/rtl
	cp $(ECO_SOURCE)/rtl/pcmp_clock_gate.sv $(ECO_SOURCE)/rtl/restart_gap.sv $(ECO_UNIT_DIR)-bad/tree/rtl/
	patch -s -d $(ECO_UNIT_DIR)-bad/tree -p1 --fuzz=0 < $(ECO_UNIT_BAD_PATCH)
	$(call eco_unit,$(ECO_UNIT_DIR)-bad/tree/rtl,$(ECO_UNIT_DIR)-bad/build)
	@grep -q '^UNIT FAIL' $(ECO_UNIT_DIR)-bad/build/run.log \
		|| { echo "eco-unit-bad: the bench passed the planted fault, see $(ECO_UNIT_DIR)-bad/build/run.log"; exit 1; }
	@echo "eco-unit-bad: PASS (the bench failed on $(ECO_UNIT_BAD_PATCH))"

# Registers and clock gates that the patch changes or adds, against the synthesized netlist of the release before
ECO_CHANGED := $(ECO_SYNTH_DIR)/changed_registers.txt
ECO_CHANGED_SECONDS ?= 120
ECO_CHANGED_JOBS ?= 4
ECO_CHANGED_BATCH ?= 10

$(ECO_CHANGED): $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST) $(SRAM_LIB) eco/changed_registers.py
	$(PYTHON) eco/changed_registers.py --seconds $(ECO_CHANGED_SECONDS) --jobs $(ECO_CHANGED_JOBS) --batch $(ECO_CHANGED_BATCH) \
		--liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--liberty $(SRAM_LIB) $(ECO_BASE_NETLIST) $(ECO_BASE_REPORTS)/registers.tsv \
		$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_REPORTS)/registers.tsv > $@.new; \
		status=$$?; [ $$status -le 1 ] || exit $$status
	mv $@.new $@
	@grep -c '^new' $@ | sed 's/$$/ new/'; grep -c '^changed' $@ | sed 's/$$/ changed/'; \
		grep -c '^unproved' $@ | sed 's/$$/ unproved/'

.PHONY: eco-changed
eco-changed: $(ECO_CHANGED)

# Unit testbench of the host interface's decode, in the simulator of the unit benches, on the patched copy
DECODE_FILES := pcmp_clock_gate.sv pcmp_sync.sv pcmp_reset_sync.sv apb_slave.sv reg_bridge.sv core_regs.sv mtau_swap.sv
ECO_DECODE_DIR := $(ECO_SOURCE)/decode

# $(call eco_decode,RTL DIR,BUILD DIR): build and run, the log in BUILD DIR/run.log
eco_decode = rm -rf $(2) && mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--build-jobs 2 -Mdir $(2)/obj --top-module register_decode_tb -o register_decode_tb \
		$(addprefix $(1)/,$(DECODE_FILES)) eco/register_decode_tb.sv \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v > $(2)/build.log 2>&1 && \
	{ $(2)/obj/register_decode_tb > $(2)/run.log 2>&1; true; }

.PHONY: eco-decode eco-decode-bad

eco-decode: $(ECO_DESIGN)
	$(call eco_decode,$(ECO_SOURCE)/rtl,$(ECO_DECODE_DIR))
	@grep -v '^- ' $(ECO_DECODE_DIR)/run.log | head -20
	@grep -q '^UNIT PASS register_decode' $(ECO_DECODE_DIR)/run.log && ! grep -q '^UNIT FAIL\|^ERROR' $(ECO_DECODE_DIR)/run.log

# Passes only when the bench fails on release 1.1's decode (design review C22), built here from rtl/ and 1.1's patch
eco-decode-bad:
	rm -rf $(ECO_DECODE_DIR)-bad && mkdir -p $(ECO_DECODE_DIR)-bad/tree
	cp -r rtl $(ECO_DECODE_DIR)-bad/tree/
	$(foreach file,$(ECO_RTL_PATCHES_1),patch -s -d $(ECO_DECODE_DIR)-bad/tree -p1 --fuzz=0 < $(file) && ) true
	$(call eco_decode,$(ECO_DECODE_DIR)-bad/tree/rtl,$(ECO_DECODE_DIR)-bad/build)
	@grep -q '^UNIT FAIL register_decode' $(ECO_DECODE_DIR)-bad/build/run.log \
		|| { echo "eco-decode-bad: the bench passed release 1.1's decode, see $(ECO_DECODE_DIR)-bad/build/run.log"; exit 1; }
	@echo "eco-decode-bad: PASS (the bench failed on release 1.1's decode)"
