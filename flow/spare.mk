# Trials of the spare cells for metal-only ECOs (doc/spare_cells.rst) on release 2.0's copy of the sources: 2.0's
# flow with SPARE_CELLS on, into build/spare. make spare-TARGET runs release 1.0's TARGET there, as r2-TARGET does
# for 2.0 (spare-backend-gds, spare-backend-checks).

SPARE_DIR := $(BUILD)/spare
SPARE_SETTINGS := flow/settings_2.0.tcl flow/settings_spare.tcl
SPARE_CONFIG := signoff/pcmp_2_spare.toml

spare_make = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) DESIGN_JSON=$(R2_DESIGN) \
	RELEASE_SETTINGS="$(SPARE_SETTINGS)" SIGNOFF_CONFIG=$(SPARE_CONFIG)

spare-%: $(R2_DESIGN)
	$(spare_make) $*

# The second trial places the same groups after the clock tree, into build/spare-tree: make spare-tree-TARGET.
SPARE_TREE_DIR := $(BUILD)/spare-tree
spare_tree_make = $(MAKE) --no-print-directory BUILD=$(SPARE_TREE_DIR) DESIGN_JSON=$(R2_DESIGN) \
	RELEASE_SETTINGS="$(SPARE_SETTINGS) flow/settings_spare_tree.tcl" SIGNOFF_CONFIG=$(SPARE_CONFIG)

spare-tree-%: $(R2_DESIGN)
	$(spare_tree_make) $*

# The sign-off's checks of structure, equivalence and electrical rules on each trial's routed layout, and its
# setup and hold apart
SPARE_CHECKS := structure,equiv,rtl,electrical
SPARE_JOBS := 4
.PHONY: spare-signoff spare-tree-signoff spare-slack spare-tree-slack spare-power-clocked
spare-signoff: $(R2_DESIGN)
	$(spare_make) backend-gds
	signoff run $(SPARE_CONFIG) -j $(SPARE_JOBS) --only $(SPARE_CHECKS) --out $(BUILD)/signoff-spare

spare-tree-signoff: $(R2_DESIGN)
	$(spare_tree_make) backend-gds
	signoff run $(SPARE_CONFIG) -j $(SPARE_JOBS) -D trial=spare-tree --only $(SPARE_CHECKS) --out $(BUILD)/signoff-spare-tree

spare-slack:
	signoff run $(SPARE_CONFIG) -j $(SPARE_JOBS) --only slack --out $(BUILD)/signoff-spare-slack

spare-tree-slack:
	signoff run $(SPARE_CONFIG) -j $(SPARE_JOBS) -D trial=spare-tree --only slack --out $(BUILD)/signoff-spare-tree-slack

# The power of each trial's clocked database, as r2-power-clocked gives 2.0's, and the spare cells' own share of it
# $(call spare_power,TABLE): the spares' rows summed; fails when the table holds none
spare_power = awk -F'\t' 'NR > 1 { cells++; internal += $$3; switching += $$4; leakage += $$5 } \
	END { if (!cells) { print "spare power: no spare cell in the power run"; exit 1 } \
	printf "spare power: %d spare cells, internal %.3f uW, switching %.3f uW, leakage %.4f uW\n", \
	cells, internal * 1e6, switching * 1e6, leakage * 1e6 }' $(1)

.PHONY: spare-tree-power-clocked
SPARE_TREE_CONFIG := $(SPARE_CONFIG) -j $(SPARE_JOBS) -D trial=spare-tree
spare-power-clocked spare-tree-power-clocked: export CLOCK_POWER_NAMED := spare_*
spare-power-clocked: $(R2_DESIGN)
	$(call power_clocked,$(spare_make),$(SPARE_DIR),$(SPARE_CONFIG) -j $(SPARE_JOBS),$(BUILD)/signoff-spare-clocked)
	@$(call spare_power,$(SPARE_DIR)/power_clocked/clock_power_named.tsv)

spare-tree-power-clocked: $(R2_DESIGN)
	$(call power_clocked,$(spare_tree_make),$(SPARE_TREE_DIR),$(SPARE_TREE_CONFIG),$(BUILD)/signoff-spare-tree-clocked)
	@$(call spare_power,$(SPARE_TREE_DIR)/power_clocked/clock_power_named.tsv)

# The floorplan and scan check on a stage's DEF, which leaves the idle spare flops out of the chains:
# make spare-check-5_legal, spare-check-8_route
spare-check-%: $(R2_DESIGN)
	$(spare_make) $(SPARE_DIR)/flow/$*.check

spare-tree-check-%: $(R2_DESIGN)
	$(spare_tree_make) $(SPARE_TREE_DIR)/flow/$*.check
