# MASK CHECKS
# A metal-only release is held to its base by an XOR of every GDS layer. Base layers must not change, M1 only by
# via enclosures on cell pins, and the top holds M8 and M9 as well. The layouts are not rebuilt here, so a missing
# GDS fails the check.
MASK_CHECK = python3 flow/checks/mask_check.py --lef $(TECH_LEF) --jobs $(MASK_JOBS)
MASK_JOBS ?= 3
MASK_DIR ?= build/release_2_1/checks
MASK_TILE_BEFORE ?= build/xtc_tile/final.gds
MASK_TILE_AFTER ?= build/xtc_tile_2_1/final.gds
MASK_TOP_BEFORE ?= build/xtc_top/final.gds
MASK_TOP_AFTER ?= build/xtc_top_2_1/final.gds
MASK_TILE_HELD ?=
MASK_TOP_HELD ?= M8 M9

.PHONY: check-masks-tile check-masks-top

check-masks-tile:
	$(MASK_CHECK) --before $(MASK_TILE_BEFORE) --after $(MASK_TILE_AFTER) --top xtc_tile \
		$(if $(strip $(MASK_TILE_HELD)),--held $(MASK_TILE_HELD)) --report $(MASK_DIR)/masks_tile.rpt

check-masks-top:
	$(MASK_CHECK) --before $(MASK_TOP_BEFORE) --after $(MASK_TOP_AFTER) --top xtc_top \
		$(if $(strip $(MASK_TOP_HELD)),--held $(MASK_TOP_HELD)) --report $(MASK_DIR)/masks_top.rpt
