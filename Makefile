THREADS ?= 4

.PHONY: all ci early-tile early-top design-tile design-top

all: synth-tile synth-top

# The release 2.1 synthesis rules name the patched copy, so eco/eco.mk includes them.
include flow/stamp.mk
include $(filter-out tools/release_2_1.mk,$(wildcard tools/*.mk))
-include flow/flow.mk
-include flow/eco_2_1.mk
-include eco/eco.mk
-include flow/checks/checks_top.mk
-include flow/checks/spares.mk
-include flow/checks/masks.mk
-include flow/checks/checks_2_1.mk
-include tests/flat_timing/flat_timing.mk
-include flow/handoff/handoff.mk
-include flow/reports/reports.mk
-include tests/top_views/top_views.mk

# The tile's shift views, which the timing correlation reads in shift mode, are made by the hand-off rules.
timing-correlation: $(if $(filter shift,$(CORR_MODES)),$(foreach corner,ss ff,$(subst %,$(corner),$(CORR_SHIFT_TILE_LIB))))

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
# The release 2.1 patches must apply to the 2.0 sources, and the model tests and benches pass on the patched copy.
# The tile's flow runs to global placement; its placed netlist is proved against the RTL, its placed DEF is
# held to the floorplan and slice plans, and the early sign-off of both levels reads it and the top's netlist.
# The top is synthesized without the routed tile's view, which CI never builds.
.PHONY: ci ci-steps ci-layout ci-signoff
ci:
	$(MAKE) ci-steps TOP_SYNTH_TILE_LIB=

ci-steps: model-test model-test-2.1 check-reset4 ci-layout ci-signoff

ci-layout: tile-place tile-check-floorplan tile-check-slices tile-check-spares-placed equiv-tile-placed equiv-top

# The two levels' mutant runs are the longest part, so they run side by side. The 2.1 benches, and the 2.1 bench
# on the 2.0 RTL, run beside them on a core each.
ci-signoff: eco-source
	$(MAKE) -j 5 design-tile design-top design-tile-2.1 design-top-2.1 bench-2.1-on-2.0 THREADS=7 DESIGN_2_1_THREADS=1
	$(MAKE) early-tile EARLY_TILE=build/xtc_tile/place.def
	$(MAKE) early-top

# FULL SIGN-OFF
# Release 2.1 is signed off: both levels of 2.0 are built from RTL to GDS and views, the metal-only fix is made
# on each routed 2.0 database, and the sign-off command runs on both levels of 2.1, with the project's own checks
# on the 2.1 layouts and on the rebuilt base. The tile's sign-off runs beside the top's layout and the own checks,
# on cores of its own. The top's sign-off runs alone, because a run beside the flat timing check's sessions ran
# out of memory. Every step runs, each step's time and exit code go to build/signoff/steps.txt, and the target
# fails at the end if any step failed. signoff-2.0 signs off release 2.0 the same way.
SIGNOFF_THREADS ?= 12
SIGNOFF_TILE_CPUS ?= 8-14
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = build/signoff/steps.txt
OWN_CHECKS = tile-check-routed top-check-routed tile-check-spares top-check-spares top-check-feeds check-reset4 \
             check-scan-tile check-scan-top check-vtmix-tile check-vtmix-top flat-timing timing-correlation \
             top-view-correlation

# Usage: $(call signoff_step,NAME,COMMAND)
signoff_step = start=$$(date +%s); $(2); code=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$code" >> $(SIGNOFF_STEPS); [ $$code -eq 0 ]

# Usage: $(call signoff_levels,TILE_CONFIG,TOP_CONFIG,TILE_LAYOUT,TOP_LAYOUT,OWN_CHECKS)
define signoff_levels
	mkdir -p build/signoff
	: > $(SIGNOFF_STEPS)
	status=0; \
	$(call signoff_step,tile-layout,$(MAKE) $(3)) || status=1; \
	( $(call signoff_step,tile-signoff,taskset -c $(SIGNOFF_TILE_CPUS) signoff run signoff/$(1).toml \
	    --out build/signoff/$(1) -j 6 $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1) ) & tile_run=$$!; \
	$(call signoff_step,top-layout,$(MAKE) $(4) PNR_CPUS=0-7) || status=1; \
	$(call signoff_step,own-checks,$(MAKE) -k $(5) CHECK_THREADS=2 FLAT_CPUS=0-1 > build/signoff/$(5).log 2>&1) \
	  || status=1; \
	wait $$tile_run || status=1; \
	$(call signoff_step,top-signoff,signoff run signoff/$(2).toml --out build/signoff/$(2) -j $(SIGNOFF_THREADS) \
	    $(SIGNOFF_FLAGS) > build/signoff/$(2).log 2>&1) || status=1; \
	tail -n 1 build/signoff/$(1).log build/signoff/$(2).log; grep -E "(PASS|FAIL)" build/signoff/$(5).log; \
	cat $(SIGNOFF_STEPS); \
	exit $$status
endef

.PHONY: signoff signoff-2.0 own-checks layout-2.1-tile layout-2.1-top

# The 2.1 tile needs the routed 2.0 tile and the patched RTL's netlist, and the 2.1 top the 2.0 top and the 2.1
# tile's views.
layout-2.1-tile:
	$(MAKE) tile
	$(MAKE) tile-2.1 synth-tile-2.1

layout-2.1-top:
	$(MAKE) top
	$(MAKE) top-2.1 synth-top-2.1

signoff:
	$(call signoff_levels,xtc_tile_2_1,xtc_top_2_1,layout-2.1-tile,layout-2.1-top,own-checks-2.1)

signoff-2.0:
	$(call signoff_levels,xtc_tile,xtc_top,tile,top,own-checks)

own-checks: $(OWN_CHECKS)

# DOCUMENT PICTURES
# The README's pictures are scaled from the flow's own, those of the 2.1 fix from its pictures with the changed nets
# highlighted.
.PHONY: doc-images
doc-images: build/xtc_top_2_1/final.png build/xtc_tile_2_1/final.png build/xtc_top_2_1/eco.png build/xtc_tile_2_1/eco.png
	mkdir -p doc/images
	convert build/xtc_top_2_1/final.png -resize 40% doc/images/xtc_top.png
	convert build/xtc_tile_2_1/final.png -resize 30% doc/images/xtc_tile.png
	convert build/xtc_top_2_1/eco_zoom.png -resize 60% doc/images/xtc_top_2_1_fix.png
	convert build/xtc_tile_2_1/eco_zoom.png -resize 60% doc/images/xtc_tile_2_1_fix.png
	convert build/xtc_tile_2_1/eco.png -resize 40% doc/images/xtc_tile_2_1_nets.png
