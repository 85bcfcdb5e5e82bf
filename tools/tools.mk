# Synthesis and equivalence commands; the layout tool's own come from pnr.mk

SYNTH_THREADS ?= 8
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/eqcheck/run.py
EQUIV_WALL_S ?= 7200

# $(call synthesize,TOP,DIR,MORE WORDS): reports and stages in DIR, and the netlist DIR/TOP.v unless netlist= is given
synthesize = rm -rf $(2) && mkdir -p $(2) && \
	set -o pipefail && \
	gatesyn $(SYNTH_SCRIPT) top=$(1) out=$(2) sram_lib=$(SRAM_LIB) sram_lef=$(SRAM_LEF) \
		threads=$(SYNTH_THREADS) $(3) 2>&1 | tee $(2)/synth.log

# $(call equivalence,NETLIST,JOB DIR,STAGES DIR[,UNIT[,DESIGN[,GATES]]]): exit 0 only when eqcheck proves the netlist
# equal to the RTL of the design, or of the unit named; DESIGN is a description other than design.json, and GATES
# (any word) lets a clock gate of the netlist stand for an enable of the RTL
equivalence = mkdir -p $(dir $(2)) && set -o pipefail && \
	$(PYTHON) $(EQUIV_SCRIPT) --netlist $(1) --job $(2) --sram-lib $(SRAM_LIB) \
		$(if $(3),--stages $(3)) $(if $(4),--unit $(4)) $(if $(5),--design $(5)) $(if $(6),--gates-as-enables) \
		--threads $(SYNTH_THREADS) --wall $(EQUIV_WALL_S) \
		2>&1 | tee $(2).log

# $(call unit_table,UNITS,DIR): cells, registers, area and slow-corner slack of each unit
unit_table = $(PYTHON) tools/unit_table.py $(2) $(1)

-include tools/pnr.mk
