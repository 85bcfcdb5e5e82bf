# pcmp build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3

# tool commands, then the flow's stages
-include tools/tools.mk
-include flow/synth.mk
-include $(filter-out flow/synth.mk,$(wildcard flow/*.mk))
-include protocol/model.mk
-include tools/xcheck.mk
-include tests/units/units.mk

.PHONY: help ci ci-bench ci-equiv signoff signoff-own tables vectors model-tests bench-signoff

help:
	@echo "make ci        checks of every landing (bench, flow to placement, equivalence, early sign-off)"
	@echo "make signoff   full rebuild to GDS and the hand-off views, own checks, and sign-off"
	@echo "make views     hand-off views of the routed block (make views-check checks them)"
	@echo "make model     protocol models (outside CI)"

# CI: the bench, coverage and mutants by sign-off, the unit testbenches, the reference model's own tests, the flow
# through global placement with its checks, the bad cases of the units, the back-end checks, the hold report and
# the view check, equivalence of the placed netlist, and the early sign-off of the placed layout
ci: ci-bench units units-bad model-tests layout-ci backend-check-bad backend-hold-report-bad views-check-bad ci-equiv layout-signoff-early

ci-bench:
	signoff run signoff/pcmp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-equiv: $(BUILD)/flow/4_place.v
	$(MAKE) equiv EQ_NETLIST=$(BUILD)/flow/4_place.v EQ_NAME=placed

# Sign-off: the routed layout and its GDS, the project's own checks, then the whole sign-off run
# SIGNOFF_FLAGS=--record adds the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: signoff-own
	signoff run signoff/pcmp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full

signoff-own: backend-gds backend-checks backend-hold-report views views-check xcheck bench-four-state
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(BUILD)/flow/8_route.v SCAN_SHIFT_CHAINS=$(BUILD)/flow/scan_chains.txt

tables:
	$(PYTHON) model/gen_tables.py

model-tests:
	$(PYTHON) model/tests/run_tests.py

bench-signoff:
	signoff run signoff/pcmp.toml --only lock,design,bench --out $(BUILD)/signoff-bench
