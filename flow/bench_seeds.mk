# The restart-gap sweep over many seeds (runs/restart_gap_sweep.rst)
# Each target builds the top-level bench as the sign-off's gate-level runs build it, from all-ones and from random
# start values, on a copy of the sources, and runs the bench's run that holds the sweep with many seeds.

SEEDS_DIR := $(BUILD)/seeds
SEEDS_RUN := +test=backpressure,restart_gap,drop_numbering
SEEDS_COUNT := 1-200
SEEDS_FAULT_COUNT := 1-50
SEEDS_JOBS := 6
# the bench as release 2.0 was signed off with, before its sweep and random streams changed
SEEDS_OLD_COMMIT := 60408e5
SEEDS_OLD_PATCHES := $(SEEDS_DIR)/old/tb.patch $(SEEDS_DIR)/old/tb2.patch
bench_seeds = $(PYTHON) scripts/bench_seeds.py --jobs $(SEEDS_JOBS)

# $(call seeds_tree,NAME,RELEASE FOLDER,PATCH): a copy of build/RELEASE FOLDER/src under $(SEEDS_DIR)/NAME, with PATCH
# (a planted fault, three lines of text first) applied, and its design.json naming the copy's files
seeds_tree = rm -rf $(SEEDS_DIR)/$(1) && mkdir -p $(SEEDS_DIR)/$(1)/build/$(2) && \
	cp -r $(BUILD)/$(2)/src $(SEEDS_DIR)/$(1)/build/$(2)/ && \
	$(if $(3),tail -n +4 $(3) | patch -s -d $(SEEDS_DIR)/$(1) -p1 --fuzz=0 &&) \
	sed -i 's|"build/$(2)/src/|"$(abspath $(SEEDS_DIR))/$(1)/build/$(2)/src/|' $(SEEDS_DIR)/$(1)/build/$(2)/src/design.json

.PHONY: bench-seeds bench-seeds-2.0 bench-seeds-1.3 bench-seeds-fault bench-seeds-old

bench-seeds: bench-seeds-2.0 bench-seeds-1.3 bench-seeds-fault bench-seeds-old

# The bench passes every seed from both starts on 2.0's and 1.3's RTL
bench-seeds-2.0: $(R2_DESIGN)
	$(bench_seeds) --design $(R2_DESIGN) --build $(SEEDS_DIR)/2.0 --plusargs "$(SEEDS_RUN)" --seeds $(SEEDS_COUNT)

bench-seeds-1.3:
	$(MAKE) --no-print-directory ECO=3 eco-source
	$(bench_seeds) --design $(BUILD)/eco3/src/design.json --build $(SEEDS_DIR)/1.3 --plusargs "$(SEEDS_RUN)" \
		--seeds $(SEEDS_COUNT)

# The gap that closes one core cycle late fails every seed from both starts
bench-seeds-fault: $(R2_DESIGN)
	$(call seeds_tree,fault,r2,tests/cases/faults/gap_close_late_2_0.patch)
	$(bench_seeds) --design $(SEEDS_DIR)/fault/build/r2/src/design.json --build $(SEEDS_DIR)/fault/run \
		--plusargs "$(SEEDS_RUN)" --seeds $(SEEDS_FAULT_COUNT) --expect fail

# The bench before the change, at the three runs that failed its sweep check: 2.0's RTL with the whole run at
# seed 8 and the restart-gap test alone at seed 7, and 1.3's RTL with the test alone at seed 35, all from all ones.
# Each must fail; then the same bench on the planted fault, where the summary shows how many seeds it lets pass.
# The seeds that failed the bench before the change, on both of 2.0's netlists, with the gate-level builds of the last
# sign-off run of 2.0 (build/signoff-r2), from all ones and from random starts
SEEDS_GATES := $(BUILD)/signoff-r2/gatesim
.PHONY: bench-seeds-netlists
bench-seeds-netlists: $(R2_DESIGN)
	for netlist in synth final; do \
		$(bench_seeds) --design $(R2_DESIGN) --binary $(SEEDS_GATES)/$$netlist/obj/bench \
			--build $(SEEDS_DIR)/netlist-$$netlist --plusargs "$(SEEDS_RUN)" --seeds 7,8,35 || exit 1; \
		$(bench_seeds) --design $(R2_DESIGN) --binary $(SEEDS_GATES)/$$netlist/obj/bench \
			--build $(SEEDS_DIR)/netlist-$$netlist-test --plusargs +test=restart_gap --seeds 7,8,35 || exit 1; \
	done

.PHONY: bench-seeds-old-sources sweep-trace
bench-seeds-old-sources:
	mkdir -p $(SEEDS_DIR)/old
	git show $(SEEDS_OLD_COMMIT):eco/tb.patch > $(SEEDS_DIR)/old/tb.patch
	git show $(SEEDS_OLD_COMMIT):eco/tb2.patch > $(SEEDS_DIR)/old/tb2.patch
	$(call copy_sources,$(SEEDS_DIR)/old/2.0,$(R2_RTL_PATCHES),$(SEEDS_OLD_PATCHES))
	$(call copy_sources,$(SEEDS_DIR)/old/1.3,$(ECO_RTL_PATCHES_3),$(SEEDS_OLD_PATCHES))

bench-seeds-old: bench-seeds-old-sources
	$(bench_seeds) --design $(SEEDS_DIR)/old/2.0/design.json --build $(SEEDS_DIR)/old/2.0-run \
		--plusargs "$(SEEDS_RUN)" --seeds 8 --starts ones --expect fail
	$(bench_seeds) --no-build --design $(SEEDS_DIR)/old/2.0/design.json --build $(SEEDS_DIR)/old/2.0-run \
		--plusargs "+test=restart_gap" --seeds 7 --starts ones --expect fail
	$(bench_seeds) --design $(SEEDS_DIR)/old/1.3/design.json --build $(SEEDS_DIR)/old/1.3-run \
		--plusargs "+test=restart_gap" --seeds 35 --starts ones --expect fail
	cp -r $(SEEDS_DIR)/old/2.0 $(SEEDS_DIR)/old/fault && \
		sed -i 's|/old/2.0/|/old/fault/|' $(SEEDS_DIR)/old/fault/design.json && \
		sed '1,3d' tests/cases/faults/gap_close_late_2_0.patch | sed 's|build/r2/src/|old/fault/|' \
		| patch -s -d $(SEEDS_DIR) -p1 --fuzz=0
	$(bench_seeds) --design $(SEEDS_DIR)/old/fault/design.json --build $(SEEDS_DIR)/old/fault-run \
		--plusargs "$(SEEDS_RUN)" --seeds $(SEEDS_FAULT_COUNT) --expect none

# The sweep of the bench before the change, traced trial by trial against the interface's rule: the three runs
# that failed its check and one that passed, on the RTL; 2.0's final netlist at seed 8, on the gate-level build of
# the last sign-off run of 2.0 (build/signoff-r2); where 1.3's and 2.0's port traces part with the bench as it was,
# with the SRAM model's undefined reads on a stream of their own, and with the changed bench; and the simulator's
# reading of a local variable after a forever loop left by break (tests/cases/restart_gap_sweep/loop_local.sv).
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
	$(sweep_trace) --design $(BUILD)/eco3/src/design.json --portmon $(R2_DESIGN) \
		--out $(SWEEP_TRACE_DIR)/ports-new --seed 8
	$(sweep_trace) --design $(BUILD)/eco3/src/design.json --portmon $(R2_DESIGN) \
		--out $(SWEEP_TRACE_DIR)/ports-new-decode --plusargs +test=apb_errors,capture,register_decode --seed 9
	mkdir -p $(SWEEP_TRACE_DIR)/loop_local
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module loop_local \
		-Mdir $(SWEEP_TRACE_DIR)/loop_local tests/cases/restart_gap_sweep/loop_local.sv \
		> $(SWEEP_TRACE_DIR)/loop_local/build.log
	$(SWEEP_TRACE_DIR)/loop_local/Vloop_local | grep 'read after the loop'
