# The frozen placement's exceptions of the ECO: the start cells that it removed, and for a timing ECO the cells that
# it moved, generated from its routed layout into the sign-off configuration's include, and compared with the
# committed list before sign-off

ECO_REMOVED_LIST := signoff/pcmp_$(ECO_NAME)_removed.toml
eco_removed = $(PYTHON) scripts/eco_removed.py --removed $(ECO_ROUTE_DIR)/2_route.removed_cells.txt \
	--start-def $(ECO_ROUTE_START_DEF) --final-def $(ECO_ROUTE_DIR)/2_route.def --start-release $(ECO_START_RELEASE) \
	$(if $(ECO_MOVE_BASE_DEF),--movable $(ECO_ROUTE_DIR)/2_route.movable_cells.txt --moved $(ECO_ROUTE_DIR)/2_route.moved_cells.txt \
		--base-def $(ECO_MOVE_BASE_DEF))

.PHONY: eco-frozen-list eco-frozen-compare

eco-frozen-list: $(ECO_ROUTE_DIR)/2_route.def $(ECO_ROUTE_START_DEF) $(if $(ECO_MOVE_BASE_DEF),$(addprefix $(ECO_ROUTE_DIR)/2_route.,movable_cells.txt moved_cells.txt))
	$(eco_removed) --out $(ECO_REMOVED_LIST)

eco-frozen-compare: $(ECO_ROUTE_DIR)/2_route.def $(ECO_ROUTE_START_DEF) $(if $(ECO_MOVE_BASE_DEF),$(addprefix $(ECO_ROUTE_DIR)/2_route.,movable_cells.txt moved_cells.txt))
	$(eco_removed) --out $(ECO_ROUTE_DIR)/pcmp_$(ECO_NAME)_removed.toml --compare $(ECO_REMOVED_LIST)

# Picture of the ECO's routed layout, for the README, drawn as release 1.0's is
.PHONY: eco-picture
$(ECO_ROUTE_DIR)/2_route.png: $(ECO_ROUTE_DIR)/2_route.def flow/image.tcl scripts/shrink_image.py
	$(layout_views) IMAGE_DEF=$< IMAGE_WIDTH=3600 IMAGE_FILE=$(ECO_ROUTE_DIR)/2_route_large.png \
		$(call draw_layout,flow/image.tcl,$(ECO_ROUTE_DIR)/2_route_image.log)
	$(call shrink_image,scripts/shrink_image.py,$(ECO_ROUTE_DIR)/2_route_large.png,$@,$(LAYOUT_PICTURE_WIDTH))

eco-picture: $(ECO_ROUTE_DIR)/2_route.png
	cp $< $(LAYOUT_PICTURE)
