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

# CONTINUOUS INTEGRATION
ci: design-tile design-top early-tile early-top equiv-tile equiv-top
