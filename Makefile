THREADS ?= 4

.PHONY: all ci early-tile early-top design-tile design-top

all: synth-tile synth-top

include $(wildcard tools/*.mk)
-include flow/flow.mk

# EARLY SIGN-OFF
# The layout flow may point these at its placed DEF.
EARLY_TILE ?= build/xtc_tile/synth.v
EARLY_TOP ?= build/xtc_top/synth.v

early-tile: $(EARLY_TILE)
	signoff run signoff/xtc_tile.toml --early $(EARLY_TILE) --out build/signoff/tile_early -j $(THREADS)

early-top: $(EARLY_TOP)
	signoff run signoff/xtc_top.toml --early $(EARLY_TOP) --out build/signoff/top_early -j $(THREADS)

# DESIGN AND BENCH
design-tile:
	signoff run signoff/xtc_tile.toml --only lock,design,bench --out build/signoff/tile_design -j $(THREADS)

design-top:
	signoff run signoff/xtc_top.toml --only lock,design,bench --out build/signoff/top_design -j $(THREADS)

# MODEL TESTS
.PHONY: model-test model-long
model-test:
	cd tests/model && python3 -m pytest -q

model-long:
	cd tests/model && python3 -m pytest -q -s -m long

# CONTINUOUS INTEGRATION
# The tile's flow runs to global placement; its placed netlist is proved against the RTL, its placed DEF is
# held to the floorplan and slice plans, and the early sign-off of both levels reads it and the top's netlist.
.PHONY: ci ci-layout ci-signoff
ci: model-test check-reset4 ci-layout ci-signoff

ci-layout: tile-place tile-check-floorplan tile-check-slices equiv-tile-placed equiv-top

ci-signoff: design-tile design-top
	$(MAKE) early-tile EARLY_TILE=build/xtc_tile/place.def
	$(MAKE) early-top
