THREADS ?= 4

# SYNTHESIS PERIOD
# The tile is synthesized at the speed grade's 800 ps with the search effort that tools/synth.mk sets for it, which
# keeps 3.0's area: its floorplan area is 57.54% of the core, inside the floorplan check's window of 58.5%. At the
# default effort 800 ps took it to 59.37% (runs/release_3_0_1250_trial_1.rst), and release 3.0-1250 was synthesized
# at 889 ps, leaving the layout to make up the period by sizing and Vt. The top is synthesized at the SDC's own
# period.
TILE_SYNTH_PERIOD ?= 800

.PHONY: all ci early-tile early-top design-tile design-top

all: synth-tile synth-top

include flow/stamp.mk
-include tests/compare_2_1/compare_2_1.mk
include $(wildcard tools/*.mk)
-include flow/flow.mk
-include flow/checks/checks_top.mk
-include flow/checks/spares.mk
-include flow/checks/masks.mk
-include flow/checks/metal_release.mk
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
# The tile's flow runs to global placement; its placed netlist is proved against the RTL, its placed DEF is
# held to the floorplan and slice plans, and the early sign-off of both levels reads it and the top's netlist.
# The top is synthesized without the routed tile's view, which CI never builds.
.PHONY: ci ci-steps ci-layout ci-signoff
ci:
	$(MAKE) ci-steps TOP_SYNTH_TILE_LIB=

ci-steps: model-test check-reset4 check-lms-gate ci-layout ci-signoff

ci-layout: tile-place tile-check-floorplan tile-check-slices tile-check-spares-placed equiv-tile-placed equiv-top

# The two levels' mutant runs are the longest part, so they run side by side.
ci-signoff:
	$(MAKE) -j 2 design-tile design-top THREADS=7
	$(MAKE) early-tile EARLY_TILE=build/xtc_tile/place.def
	$(MAKE) early-top

# FULL SIGN-OFF
# Main holds the 3.0-1250 speed grade (800 ps): both levels are built from RTL to GDS and views, and the sign-off
# command runs on both, with the project's design checks on the layouts. Releases 3.0, 2.1, 2.0, 1.1 and 1.0 are
# rebuilt from their release commits (see the README). The tile's sign-off runs beside the top's layout and the own checks, on cores
# of its own. The top's sign-off runs alone, because a run beside the flat timing check's sessions ran out of
# memory. Every step runs, each step's time and exit code go to build/signoff/steps.txt, and the target fails at
# the end if any step failed.
SIGNOFF_THREADS ?= 12
SIGNOFF_TILE_CPUS ?= 8-14
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = build/signoff/steps.txt

# The design checks of a new base. The spare checks pass only with no spare used. The metal-release checks
# (flow/checks/metal_release.mk) run for a metal-only release alone.
OWN_CHECKS = tile-check-routed top-check-routed tile-check-spares top-check-spares top-check-feeds check-reset4 \
             check-lms-gate \
             check-scan-tile check-scan-top check-vtmix-tile check-vtmix-top flat-timing timing-correlation \
             top-view-correlation tile-check-leaves top-check-leaves tile-check-port-buffers top-check-port-buffers \
             equiv-tile-routed equiv-top-routed top-check-hold-cells

# The top's hold cells: release 3.0's 2,469 plus 10%, the 3.0-1250 speed grade's goal.
TOP_HOLD_CELLS_LIMIT ?= 2716

.PHONY: top-check-hold-cells
top-check-hold-cells:
	python3 flow/checks/hold_cells.py --def $(CHECK_TOP_LAYOUT) --limit $(TOP_HOLD_CELLS_LIMIT)

# The SLVT share allowed at each level: the plan's 20%, which is also the 3.0-1250 speed grade's goal (release
# 3.0's goal of 15% does not carry over).
VTMIX_LIMIT ?= 20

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

.PHONY: signoff own-checks

signoff:
	$(call signoff_levels,xtc_tile,xtc_top,tile,top,own-checks)

own-checks: $(OWN_CHECKS)

# UNITS AGAINST RELEASE 3.0
# Only the units listed here differ from release 3.0's, as read from its release commit: the tile's own gate for the
# LMS stage 11 registers (xtc_tile, xtc_tile_ctrl, xtc_tile_lms). The speed grade itself
# changed no unit.
RELEASE_3_0_COMMIT = 1476b5dff90aa406d00c264ad28ed758515951cb
SPEED_GRADE_CHANGED_UNITS ?= rtl/tile/xtc_tile.sv rtl/tile/xtc_tile_ctrl.sv rtl/tile/xtc_tile_lms.sv

.PHONY: units-3.0
units-3.0:
	python3 flow/checks/units_against.py --commit $(RELEASE_3_0_COMMIT) --label "release 3.0" \
	  --changed "$(SPEED_GRADE_CHANGED_UNITS)" $(TILE_FILES) $(TOP_FILES)

# DOCUMENT PICTURES
# The README's pictures are scaled from the flow's own, and the top's clock leaves are drawn by top-picture-leaves.
# DOC_IMAGE_TAG names the release in the files' names.
DOC_IMAGE_TAG ?= 3_0_1_1250
.PHONY: doc-images
doc-images: build/xtc_top/final.png build/xtc_tile/final.png build/xtc_top/leaves.png
	mkdir -p doc/images
	convert build/xtc_top/final.png -resize 40% doc/images/xtc_top_$(DOC_IMAGE_TAG).png
	convert build/xtc_tile/final.png -resize 30% doc/images/xtc_tile_$(DOC_IMAGE_TAG).png
	cp build/xtc_top/leaves.png doc/images/xtc_top_$(DOC_IMAGE_TAG)_leaves.png
