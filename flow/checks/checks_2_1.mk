# RELEASE 2.1 OWN CHECKS
# The project's checks of release 2.0, on the 2.1 layouts and the patched RTL, each into folders of its own, with
# the base digests and the mask comparison beside them. The recipes name their inputs, so that none of them starts
# the layout flow.
RELEASE_2_1 ?= build/release_2_1
RELEASE_2_1_CHECKS = $(RELEASE_2_1)/checks
RELEASE_2_1_FLAT = $(RELEASE_2_1)/flat_timing
HANDOFF_2_1 = build/handoff_2_1
FLAT_2_1 = FLAT_DIR=$(RELEASE_2_1_FLAT) FLAT_TILE_DEF=$(TILE_2_1)/final.def FLAT_TOP_DEF=$(TOP_2_1)/final.def \
  FLAT_MACRO_LEF=$(TILE_2_1_DELIVERED)/xtc_tile.lef

OWN_CHECKS_2_1 = check-base-2.0 tile-check-routed-2.1 top-check-routed-2.1 tile-check-spares-2.1 top-check-spares-2.1 \
  top-check-feeds-2.1 check-masks-tile-2.1 check-masks-top-2.1 check-reset4-2.1 check-scan-tile-2.1 check-scan-top-2.1 \
  check-vtmix-tile-2.1 check-vtmix-top-2.1 equiv-tile-2.1 equiv-top-2.1 flat-timing-2.1 timing-correlation-2.1 \
  top-view-correlation-2.1

.PHONY: own-checks-2.1 $(OWN_CHECKS_2_1)

own-checks-2.1: $(OWN_CHECKS_2_1)

# The rebuilt 2.0 base must equal release 2.0's own layouts.
check-base-2.0:
	python3 flow/checks/base_digests.py --build build --check eco/2.1/base_2_0.sha256

# Every slice flop must still stand on its 2.0 site, fixed.
tile-check-routed-2.1:
	python3 flow/checks/slice_check.py --def $(TILE_2_1)/final.def --sites $(TILE)/slice_sites.tsv
	python3 flow/checks/floorplan_check.py --def $(TILE_2_1)/final.def --lef $(CHECK_LEF) --scan

top-check-routed-2.1:
	$(MAKE) top-check-routed TOP_CHECK_DIR=$(TOP_2_1) TOP_TILE_VIEWS=$(TILE_2_1_DELIVERED)

tile-check-spares-2.1:
	$(MAKE) tile-check-spares SPARE_TILE_DEF=$(TILE_2_1)/final.def SPARE_TILE_USED=flow/xtc_tile/spares_2_1.tsv

top-check-spares-2.1:
	$(MAKE) top-check-spares SPARE_TOP_DEF=$(TOP_2_1)/final.def SPARE_TOP_USED=flow/xtc_top/spares_2_1.tsv \
	  TOP_TILE_VIEWS=$(TILE_2_1_DELIVERED)

top-check-feeds-2.1:
	python3 flow/xtc_top/feed_points.py --def $(TOP_2_1)/final.def --config signoff/xtc_top_2_1.toml

check-masks-tile-2.1:
	$(MAKE) check-masks-tile

check-masks-top-2.1:
	$(MAKE) check-masks-top

check-reset4-2.1: $(RELEASE_2_1_SOURCE)/applied.txt
	$(call check_sim,$(RELEASE_2_1_CHECKS)/reset4,reset4_tb,$(TOP_2_1_FILES) $(RELEASE_2_1_SOURCE)/tb/models/icg_model.sv \
	  $(RELEASE_2_1_SOURCE)/tests/reset4/reset4_tb.sv,RESET4)

check-scan-tile-2.1:
	$(MAKE) check-scan-tile CHECK_TILE_LAYOUT=$(TILE_2_1)/final.def CHECK_DIR=$(RELEASE_2_1_CHECKS)

check-scan-top-2.1:
	$(MAKE) check-scan-top CHECK_TILE_LAYOUT=$(TILE_2_1)/final.def CHECK_TOP_LAYOUT=$(TOP_2_1)/final.def \
	  CHECK_DIR=$(RELEASE_2_1_CHECKS)

check-vtmix-tile-2.1:
	$(MAKE) check-vtmix-tile CHECK_TILE_LAYOUT=$(TILE_2_1)/final.def

check-vtmix-top-2.1:
	$(MAKE) check-vtmix-top CHECK_TOP_LAYOUT=$(TOP_2_1)/final.def

flat-timing-2.1:
	$(MAKE) flat-timing $(FLAT_2_1)

# Shift mode reads the 2.1 tile's shift views from the 2.1 hand-off.
HANDOFF_2_1_VARIABLES = HANDOFF=$(HANDOFF_2_1) HANDOFF_SCRATCH=$(HANDOFF_2_1)_scratch HANDOFF_RELEASE=2.1 \
  HANDOFF_SOURCE_xtc_tile=$(TILE_2_1) HANDOFF_SOURCE_xtc_top=$(TOP_2_1) \
  HANDOFF_DESIGN_xtc_tile=designs/xtc_tile_2_1.json HANDOFF_DESIGN_xtc_top=designs/xtc_top_2_1.json \
  HANDOFF_REPORT_xtc_tile=build/signoff/xtc_tile_2_1/report.json HANDOFF_REPORT_xtc_top=build/signoff/xtc_top_2_1/report.json

timing-correlation-2.1:
	$(MAKE) timing-correlation $(FLAT_2_1) $(HANDOFF_2_1_VARIABLES) \
	  CORR_SHIFT_TILE_LIB=$(HANDOFF_2_1)/xtc_tile/xtc_tile_shift_%.lib

# The cfg_in_ready fix is to bring the one row that read pessimistic in 2.0 into agreement, so every row must agree.
top-view-correlation-2.1:
	$(MAKE) top-view-correlation TOP_VIEWS_TOP=$(TOP_2_1) TOP_VIEWS_TILE=$(TILE_2_1) \
	  TOP_VIEWS_DIR=$(RELEASE_2_1)/top_views TOP_VIEWS_AGREE_ALL=1

# HAND-OFF
# The 2.1 package of both levels, as 2.0's is made. Its abstracts must keep 2.0's pins exactly, so each is held to
# 2.0's layout abstract given the package's clock pins the same way.
.PHONY: handoff-2.1

handoff-2.1:
	$(MAKE) handoff $(HANDOFF_2_1_VARIABLES)
	mkdir -p $(HANDOFF_2_1)_scratch/released
	$(foreach level,xtc_tile xtc_top,python3 flow/handoff/lef_clock_pins.py --lef build/$(level)/views/$(level).lef \
	  --design designs/$(level).json --macro $(level) --out $(HANDOFF_2_1)_scratch/released/$(level).lef && \
	  python3 flow/handoff/lef_pins_same.py --lef $(HANDOFF_2_1)/$(level)/$(level).lef \
	  --reference $(HANDOFF_2_1)_scratch/released/$(level).lef &&) true
