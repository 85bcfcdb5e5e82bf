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

.PHONY: help ci ci-bench ci-equiv signoff signoff-own signoff-margins tables vectors model-tests bench-signoff ci-eco \
	ci-eco-release eco-signoff-own views views-check views-1.0 views-check-1.0 views-1.1 views-check-1.1 views-1.2 \
	views-check-1.2 views-1.3 views-check-1.3 views-3.0 views-check-3.0

help:
	@echo "make ci        checks of every landing (bench, flow to placement, equivalence, early sign-off)"
	@echo "make signoff   full rebuild of releases 1.0 to 1.3, 2.0 and 3.0 to GDS, own checks and the sign-off runs"
	@echo "make views     hand-off views of release 2.0 (make views-check checks them; views-1.0 to views-1.3 and"
	@echo "               views-3.0 for the others)"
	@echo "make model     protocol models (outside CI)"
	@echo "make r4-global-route, r4-unit-slacks-7_route   release 4.0's timing study on 2.0's copy"

# CI: release 2.0's bench, coverage and mutants by sign-off, the check of one module per RTL file with its bad case,
# the unit testbenches, the reference model's own tests, 2.0's flow through legal placement with its checks, the bad
# cases of the units, the back-end checks, the hold report and the view check, equivalence of 2.0's placed netlist,
# the early sign-off of its placed layout, the unit benches of its scheduler, SRAM wrapper and restart clear with
# their bad cases and of its FIFO pairing, releases 1.1 and 1.2, and release 3.0's flow through legal placement with
# its floorplan check and the check's keep-out bad case, release 4.0's constraints against their generator, and
# 2.0's bench at 4.0's clocks with its bad case of a slow core clock.
# 2.0's copy of the sources is made first; then the sign-off's bench run and the rest run side by side, the rest in
# order, since they share no folder.
CI_REST := one-module one-module-bad units units-bad model-tests r2-layout-ci backend-check-bad \
	backend-hold-report-bad views-check-bad r2-ci-equiv r2-layout-signoff-early r2-scheduler-reset \
	r2-scheduler-reset-bad r2-sram-gate r2-sram-gate-bad r2-restart-clear r2-restart-clear-bad r2-fifo-pairing ci-eco \
	r3-layout-ci r4-constraints-check r4-bench r4-bench-slow-core-bad
.PHONY: ci-rest
ci:
	$(MAKE) --no-print-directory r2-source
	$(MAKE) --no-print-directory -j2 r2-ci-bench ci-rest

ci-rest:
	$(MAKE) --no-print-directory -j1 $(CI_REST)

# Releases 1.1 and 1.2 in CI, whose sources differ from 2.0's: each patched copy's bench by sign-off on the ECO's
# configuration, and the unit testbenches with their bad cases. Release 1.3 has 1.2's sources (flow/eco.mk), so its
# bench is 1.2's; what it adds to the checks, the clock slew bound, has its bad case in backend-check-bad.
ci-eco:
	$(MAKE) --no-print-directory ECO=1 ci-eco-release
	$(MAKE) --no-print-directory ECO=2 ci-eco-release

ci-eco-release: eco-source
	signoff run $(SIGNOFF_ECO) --only lock,design,bench --out $(BUILD)/signoff-ci-$(ECO_NAME)
	$(MAKE) --no-print-directory eco-unit eco-unit-bad $(if $(filter 2,$(ECO)),eco-decode eco-decode-bad)

ci-bench:
	signoff run signoff/pcmp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-equiv: $(BUILD)/flow/4_place.v
	$(MAKE) equiv EQ_NETLIST=$(BUILD)/flow/4_place.v EQ_NAME=placed

# Sign-off of release 1.0, of its ECOs (releases 1.1, 1.2 and 1.3) and of releases 2.0 and 3.0: each routed layout and its
# GDS, the project's own checks on each, then the whole sign-off run of each configuration, and last the bounds that
# a release holds against the one before, 1.3's clock trees against 1.2's and 2.0's clock network against its estimate
# SIGNOFF_FLAGS=--record adds the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_ECO := signoff/pcmp_$(ECO_NAME).toml
# An ECO's route stage times the nets it keeps on the sign-off parasitics of the release before, so each ECO is
# built after that release's sign-off run.
signoff: signoff-own
	signoff run signoff/pcmp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full
	$(MAKE) --no-print-directory ECO=1 eco-signoff-own
	signoff run signoff/pcmp_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco1
	$(MAKE) --no-print-directory ECO=2 eco-signoff-own
	signoff run signoff/pcmp_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco2
	$(MAKE) --no-print-directory ECO=3 eco-signoff-own
	signoff run signoff/pcmp_eco3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco3
	$(MAKE) --no-print-directory r2-signoff-own
	signoff run signoff/pcmp_2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-r2
	$(MAKE) --no-print-directory r3-signoff-own
	signoff run signoff/pcmp_3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-r3
	$(MAKE) --no-print-directory signoff-margins

# Both bounds run, and the target fails if either does.
signoff-margins:
	@status=0; \
	$(MAKE) --no-print-directory ECO=3 eco-margins || status=1; \
	$(MAKE) --no-print-directory r2-clock-power-check r2-clock-power-check-bad || status=1; \
	exit $$status

# The ECO's own checks: equivalence of its import, the layout checks, scan shift, the four-state runs and the
# views with their trial (eco-checks), and the frozen placement's exceptions against the layout
eco-signoff-own:
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory eco-import-equiv eco-checks eco-frozen-compare

# The floorplan and scan check reads the routed DEF, as the ECOs' eco-checks do. The shift with each reset port held
# low runs only for the releases that set SCAN_SHIFT_RESETS (flow/scan_shift.mk).
signoff-own: backend-gds backend-checks backend-hold-report views-1.0 views-check-1.0 xcheck bench-four-state \
		$(ROUTED_DEF:.def=.check)
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(ROUTED_NETLIST) SCAN_SHIFT_CHAINS=$(BUILD)/flow/scan_chains.txt
	$(if $(SCAN_SHIFT_RESETS),$(MAKE) scan-shift-resets SCAN_SHIFT_NETLIST=$(ROUTED_NETLIST) \
		SCAN_SHIFT_CHAINS=$(BUILD)/flow/scan_chains.txt)

# Hand-off views: those of the current release, 2.0, from its layout into build/r2/views, those of its derivative on
# the smaller outline, 3.0, into build/r3/views, those of releases 1.3, 1.2 and 1.1 into build/eco3/views,
# build/eco2/views and build/eco1/views, and those of release 1.0 into build/views
views: r2-block-views
views-check: r2-block-views-check
views-1.3: eco3-views
views-check-1.3: eco3-views-check
views-1.2: eco2-views
views-check-1.2: eco2-views-check
views-1.1:
	$(MAKE) --no-print-directory ECO=1 eco-views
views-check-1.1:
	$(MAKE) --no-print-directory ECO=1 eco-views-check
views-1.0: block-views
views-check-1.0: block-views-check
views-3.0: r3-block-views
views-check-3.0: r3-block-views-check

tables:
	$(PYTHON) model/gen_tables.py

model-tests:
	$(PYTHON) model/tests/run_tests.py

bench-signoff:
	signoff run signoff/pcmp.toml --only lock,design,bench --out $(BUILD)/signoff-bench
