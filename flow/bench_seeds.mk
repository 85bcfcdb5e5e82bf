# The restart-gap sweep of the bench before its change, traced (runs/restart_gap_sweep.rst)

SEEDS_DIR := $(BUILD)/seeds
# the bench as release 2.0 was signed off with
SEEDS_OLD_COMMIT := 60408e5
SEEDS_OLD_PATCHES := $(SEEDS_DIR)/old/tb.patch $(SEEDS_DIR)/old/tb2.patch

.PHONY: bench-seeds-old-sources sweep-trace
bench-seeds-old-sources:
	mkdir -p $(SEEDS_DIR)/old
	git show $(SEEDS_OLD_COMMIT):eco/tb.patch > $(SEEDS_DIR)/old/tb.patch
	git show $(SEEDS_OLD_COMMIT):eco/tb2.patch > $(SEEDS_DIR)/old/tb2.patch
	$(call copy_sources,$(SEEDS_DIR)/old/2.0,$(R2_RTL_PATCHES),$(SEEDS_OLD_PATCHES))
	$(call copy_sources,$(SEEDS_DIR)/old/1.3,$(ECO_RTL_PATCHES_3),$(SEEDS_OLD_PATCHES))

# The sweep of the bench before the change, traced trial by trial against the interface's rule: the three runs
# that failed its check and one that passed, on the RTL; 2.0's final netlist at seed 8, on the gate-level build of
# the last sign-off run of 2.0 (build/signoff-r2); where 1.3's and 2.0's port traces part with the bench as it was,
# and with the SRAM model's undefined reads on a stream of their own; and the simulator's reading of a local variable
# after a forever loop left by break (tests/cases/restart_gap_sweep/loop_local.sv).
SWEEP_TRACE_DIR := $(SEEDS_DIR)/trace
sweep_trace = $(PYTHON) scripts/sweep_trace.py
sweep-trace: bench-seeds-old-sources $(R2_DESIGN)
	$(MAKE) --no-print-directory ECO=3 eco-source
	$(sweep_trace) --design $(SEEDS_DIR)/old/2.0/design.json --out $(SWEEP_TRACE_DIR)/2.0-seed8 --seed 8
	$(sweep_trace) --design $(SEEDS_DIR)/old/2.0/design.json --out $(SWEEP_TRACE_DIR)/2.0-seed7 \
		--plusargs +test=restart_gap --seed 7
	$(sweep_trace) --design $(SEEDS_DIR)/old/1.3/design.json --out $(SWEEP_TRACE_DIR)/1.3-seed35 \
		--plusargs +test=restart_gap --seed 35
	$(sweep_trace) --design $(SEEDS_DIR)/old/1.3/design.json --out $(SWEEP_TRACE_DIR)/1.3-seed8 --seed 8
	$(sweep_trace) --design $(SEEDS_DIR)/old/2.0/design.json --out $(SWEEP_TRACE_DIR)/2.0-final-seed8 --seed 8 \
		--netlist $(BUILD)/signoff-r2/gatesim/final
	$(sweep_trace) --design $(SEEDS_DIR)/old/1.3/design.json --portmon $(SEEDS_DIR)/old/2.0/design.json \
		--out $(SWEEP_TRACE_DIR)/ports-old --seed 8
	$(sweep_trace) --design $(SEEDS_DIR)/old/1.3/design.json --portmon $(SEEDS_DIR)/old/2.0/design.json \
		--out $(SWEEP_TRACE_DIR)/ports-own-model-stream --seed 8 --own-model-stream
	mkdir -p $(SWEEP_TRACE_DIR)/loop_local
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module loop_local \
		-Mdir $(SWEEP_TRACE_DIR)/loop_local tests/cases/restart_gap_sweep/loop_local.sv \
		> $(SWEEP_TRACE_DIR)/loop_local/build.log
	$(SWEEP_TRACE_DIR)/loop_local/Vloop_local | grep 'read after the loop'
