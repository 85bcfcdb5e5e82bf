# Power of the clock network of the routed layout on the sign-off's workload, by part and clock domain

CLOCK_POWER_DIR ?= $(BUILD)/clock_power
CLOCK_POWER_SIGNOFF ?= $(BUILD)/signoff-full
CLOCK_POWER_DEF ?= $(ROUTED_DEF)
CLOCK_POWER_CORNER := tt_025C_1v80
CLOCK_POWER_VOLTAGE := 1.8
CLOCK_POWER_PORTS := core_clk adc_a_clk adc_b_clk pclk scan_clk
CLOCK_POWER_TOOL ?= openroad
CLOCK_POWER_SRAM_LIB = $(CLOCK_POWER_DIR)/$(SRAM).lib
# the sign-off's parasitics; empty for a layout before routing, whose wires are estimated from its placement
CLOCK_POWER_SPEF ?= $(CLOCK_POWER_SIGNOFF)/parasitics/$(CLOCK_POWER_CORNER).spef
CLOCK_POWER_INPUTS = $(CLOCK_POWER_DEF) $(CLOCK_POWER_SPEF) $(CLOCK_POWER_SIGNOFF)/activity/activity.tcl
# cells given a row each in clock_power_named.tsv, by a pattern of instance names (none unless set)
CLOCK_POWER_NAMED ?=

# The timer drops the workload's activity on every pin behind the SRAM's read data while the read arcs are
# edge-triggered (the pins read an unknown activity of 0), so the power run takes a copy of the Liberty with
# those arcs combinational.
$(CLOCK_POWER_SRAM_LIB): $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/timing_type : falling_edge;/timing_type : combinational;/' $< > $@.tmp
	test $$(grep -c 'timing_type : combinational;' $@.tmp) -gt 0 && ! grep -q falling_edge $@.tmp
	mv $@.tmp $@

.PHONY: clock-power

# Reads the layout and the sign-off's files as they stand and never rebuilds them.
clock-power: $(CLOCK_POWER_SRAM_LIB) scripts/clock_power.tcl scripts/clock_power.py
	@for file in $(CLOCK_POWER_INPUTS); do \
		test -f $$file || { echo "clock-power: $$file is missing: route the layout and run the whole sign-off first"; exit 1; }; \
	done
	rm -f $(CLOCK_POWER_DIR)/clock_power_*.tsv $(CLOCK_POWER_DIR)/clock_power.txt
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) LIBERTY=$(TYPICAL_LIB) SRAM_LIB=$(CLOCK_POWER_SRAM_LIB) \
		DEF=$(CLOCK_POWER_DEF) SPEF=$(CLOCK_POWER_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FUNC_SDC) \
		ACTIVITY=$(CLOCK_POWER_SIGNOFF)/activity/activity.tcl CLOCK_PORTS="$(CLOCK_POWER_PORTS)" \
		VOLTAGE=$(CLOCK_POWER_VOLTAGE) OUT_DIR=$(CLOCK_POWER_DIR) NAMED_CELLS='$(CLOCK_POWER_NAMED)' \
		$(CLOCK_POWER_TOOL) -no_init -no_splash -exit -threads 1 scripts/clock_power.tcl > $(CLOCK_POWER_DIR)/clock_power.log 2>&1 \
		|| { tail -20 $(CLOCK_POWER_DIR)/clock_power.log; exit 1; }
	$(PYTHON) scripts/clock_power.py --dir $(CLOCK_POWER_DIR) --limits signoff/pcmp.limits.toml \
		--out $(CLOCK_POWER_DIR)/clock_power.txt

# The same layout's power by unit, its ungated registers, its clock gates and its macros' accesses
POWER_REPORT_NETLIST ?= $(CLOCK_POWER_DEF:.def=.v)

.PHONY: power-report
power-report: clock-power scripts/power_report.py
	$(PYTHON) scripts/power_report.py --netlist $(POWER_REPORT_NETLIST) \
		--instances $(CLOCK_POWER_SIGNOFF)/power/instances.tsv --cells $(CLOCK_POWER_DIR)/clock_power_cells.tsv \
		--activity $(CLOCK_POWER_SIGNOFF)/activity/activity.tcl --sram-lib $(SRAM_LIB) > $(CLOCK_POWER_DIR)/power_report.txt
	@head -14 $(CLOCK_POWER_DIR)/power_report.txt
