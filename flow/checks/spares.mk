# SPARE CELL CHECKS
# The routed tile and top are held to their placed DEFs, where the spares were fixed, and CI checks the placed
# tile alone. The layouts are not rebuilt here, so a missing DEF fails the check.
SPARE_CHECK = python3 flow/checks/spare_check.py
SPARE_TILE_DEF ?= build/xtc_tile/final.def
SPARE_TILE_PLACED ?= build/xtc_tile/place.def
SPARE_TOP_DEF ?= build/xtc_top/final.def
SPARE_TOP_PLACED ?= build/xtc_top/place.def
SPARE_TILE_REACH ?= 20

# A metal-only release names the spares that its fix uses, one list per level, and points the DEFs at its own
# layouts. The placed DEFs of the base release stay the reference.
SPARE_TILE_USED ?=
SPARE_TOP_USED ?=

SPARE_TILE = $(SPARE_CHECK) --lef $(SC_LEF) --groups 8 --clock rx_clk \
	$(if $(SPARE_TILE_REACH),--reach $(SPARE_TILE_REACH))
SPARE_TOP = $(SPARE_CHECK) --lef $(SC_LEF) $(TOP_TILE_VIEWS)/xtc_tile.lef --groups 9 --clock rx_clk \
	--group-clock spare_g7=fab_clk --group-clock spare_g8=fab_clk

.PHONY: tile-check-spares tile-check-spares-placed top-check-spares

tile-check-spares:
	$(SPARE_TILE) --def $(SPARE_TILE_DEF) --reference $(SPARE_TILE_PLACED) --table $(SPARE_TILE_DEF:.def=_spares.tsv) \
		$(if $(SPARE_TILE_USED),--used $(SPARE_TILE_USED))

tile-check-spares-placed:
	$(SPARE_TILE) --def $(SPARE_TILE_PLACED) --table $(SPARE_TILE_PLACED:.def=_spares.tsv)

top-check-spares:
	$(SPARE_TOP) --def $(SPARE_TOP_DEF) --reference $(SPARE_TOP_PLACED) --table $(SPARE_TOP_DEF:.def=_spares.tsv) \
		$(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED))
