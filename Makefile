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

.PHONY: help ci tables vectors model-tests bench-signoff

help:
	@echo "make ci        checks of every landing (bench, flow to placement, equivalence, early sign-off)"
	@echo "make signoff   full rebuild to GDS and sign-off"
	@echo "make model     protocol models (outside CI)"

tables:
	$(PYTHON) model/gen_tables.py

model-tests:
	$(PYTHON) -m pytest -q model/tests

bench-signoff:
	signoff run signoff/pcmp.toml --only lock,design,bench --out $(BUILD)/signoff-bench
