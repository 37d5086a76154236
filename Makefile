THREADS ?= 4

.PHONY: all ci early-tile early-top design-tile design-top

all: synth-tile synth-top

include $(wildcard tools/*.mk)
-include flow/flow.mk
-include flow/checks/checks_top.mk
-include tests/flat_timing/flat_timing.mk

# EARLY SIGN-OFF
# The layout flow may point these at its placed DEF.
EARLY_TILE ?= build/xtc_tile/synth.v
EARLY_TOP ?= build/xtc_top/synth.v

early-tile: $(EARLY_TILE)
	signoff run signoff/xtc_tile.toml --early $(EARLY_TILE) --out build/signoff/tile_early -j $(THREADS)

early-top: $(EARLY_TOP)
	signoff run signoff/xtc_top.toml --early $(EARLY_TOP) --out build/signoff/top_early -j $(THREADS)

# DESIGN, BENCH, COVERAGE AND MUTANTS
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

design-tile:
	signoff run signoff/xtc_tile.toml --only $(FUNCTION_CHECKS) --out build/signoff/tile_design -j $(THREADS)

design-top:
	signoff run signoff/xtc_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/top_design -j $(THREADS)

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

# The two levels' mutant runs are the longest part, so they run side by side.
ci-signoff:
	$(MAKE) -j 2 design-tile design-top THREADS=6
	$(MAKE) early-tile EARLY_TILE=build/xtc_tile/place.def
	$(MAKE) early-top

# FULL SIGN-OFF
# Both levels from RTL to GDS, the sign-off command at each, then the project's own checks. Every step runs,
# and the target fails at the end if any of them failed.
SIGNOFF_THREADS ?= 8
OWN_CHECKS = tile-check-routed top-check-routed check-reset4 check-scan-tile check-scan-top \
             check-vtmix-tile check-vtmix-top flat-timing

.PHONY: signoff
signoff: tile top
	status=0; \
	signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/xtc_top.toml --out build/signoff/xtc_top -j $(SIGNOFF_THREADS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# DOCUMENT PICTURES
# The README's pictures are scaled from the flow's own.
.PHONY: doc-images
doc-images: build/xtc_top/final.png build/xtc_tile/final.png
	mkdir -p doc/images
	convert build/xtc_top/final.png -resize 40% doc/images/xtc_top.png
	convert build/xtc_tile/final.png -resize 30% doc/images/xtc_tile.png
