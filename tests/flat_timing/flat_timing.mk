# FLAT TIMING
# Both levels are timed as one netlist, the tiles by their own cells and wires instead of their Liberty.
FLAT_DIR = build/flat_timing
FLAT_CPUS ?= 12-13
FLAT_SCENES = func/ss func/ff shift/ss shift/ff
FLAT_SDC_func ?= constraints/xtc_top_func.sdc
FLAT_SDC_shift ?= constraints/xtc_top_shift.sdc
FLAT_LIB_DIR = $(FLAT_DIR)/liberty
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_LIBS_ss = $(call flat_libs,$(LIB_FILES))
FLAT_LIBS_ff = $(call flat_libs,$(FAST_LIB_FILES))
FLAT_MACRO_LEF ?= build/xtc_tile/views/xtc_tile.lef
FLAT_TILE_VIEW = $(dir $(FLAT_MACRO_LEF))xtc_tile_%.lib

# ROUTED AND PLACED LAYOUTS
# The layouts are named by absolute path, so that a stale one never starts the layout flow from here.
FLAT_TILE_DEF ?= build/xtc_tile/final.def
FLAT_TOP_DEF ?= build/xtc_top/final.def
FLAT_TILE_PLACED ?= build/xtc_tile/place.def
FLAT_TOP_PLACED ?= build/xtc_top/place.def
FLAT_ESTIMATE_STAGE ?= cts

# Flat hold at FF keeps at least this much slack, in ps: the 3.0-1250 speed grade's goal.
FLAT_HOLD_GOAL ?= 5

FLAT_SCRIPTS = $(addprefix tests/flat_timing/,common.tcl extract.tcl view_timing.tcl flat_timing.tcl summary.tcl pin_budgets.tcl)

# The tile's pin budgets are derived from the flat paths of the func session at SS, when this names a file.
FLAT_PIN_BUDGETS ?=
tile-pin-budgets: FLAT_PIN_BUDGETS = $(BUDGET_DIR)/pin_budgets.tsv

.PHONY: flat-timing flat-timing-estimate timing-correlation

# CLOCK GATES HELD OPEN
# In shift mode scan_en holds every ICG open. The kit's falling arc from CLK to GCLK carries a condition that then
# disables the gate's default arc, so the timer would pass no rising edge and leave every gated register
# unclocked. A run-time copy of the sequential libraries drops that condition.
$(FLAT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	cmp -s $< $@ && { echo "FLAT FAIL: no held-open gate arc found in $<"; rm -f $@; exit 1; } || true

# Usage: $(call flat_extract,LEVEL,DEF,MACRO_LEF,PARASITICS,DIR)
define flat_extract
	mkdir -p $(5)
	FLAT_DEF=$(2) FLAT_MACRO_LEF="$(3)" FLAT_NETLIST=$(5)/$(1).v FLAT_SPEF=$(5)/$(1).spef FLAT_PARASITICS=$(4) \
	  FLAT_LIBS="$(LIB_FILES) $(if $(3),$(dir $(3))xtc_tile_ss.lib)" TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(FLAT_CPUS) openroad -threads 2 -no_splash -exit \
	  tests/flat_timing/extract.tcl > $(5)/$(1)_extract.log 2>&1 \
	  || { rm -f $(5)/$(1).v $(5)/$(1).spef; grep -h '^FLAT FAIL' $(5)/$(1)_extract.log \
	  || echo "FLAT FAIL: extraction of $(1) stopped, see $(5)/$(1)_extract.log"; exit 1; }
endef

# Usage: $(call flat_sessions,DIR,OUT,TILE_DEF,TOP_DEF,PARASITICS,MODES[,SHIFT_TILE_LIB[,TILE_RESULTS]])
# Each scene is timed first with the tiles as macros, as sign-off times the top, and then flat with that session's
# reference pins. The two corners of a mode run side by side on one thread each. SHIFT_TILE_LIB, with % for the
# corner, names the tile's Liberty of shift mode; without it both modes read the func views beside the LEF.
# TILE_RESULTS names the folder of the tile alone's sessions (tile_MODE_CORNER), whose worst paths are then timed
# flat too.
define flat_sessions
	rm -rf $(foreach mode,$(6),$(2)/$(mode)_ss $(2)/$(mode)_ff)
	@for mode in $(6); do \
	  for corner in ss ff; do \
	    dir=$(2)/$${mode}_$${corner}; mkdir -p $$dir/views; \
	    if [ $$corner = ss ]; then libs="$(FLAT_LIBS_ss)"; else libs="$(FLAT_LIBS_ff)"; fi; \
	    if [ $$mode = func ]; then sdc=$(FLAT_SDC_func); else sdc=$(FLAT_SDC_shift); fi; \
	    tile_lib=$(subst %,$$corner,$(FLAT_TILE_VIEW)); \
	    if [ $$mode = shift ] && [ -n "$(7)" ]; then tile_lib=$(subst %,$$corner,$(7)); fi; \
	    { FLAT_LEVEL=top FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$dir/views FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
	        FLAT_TILE_LIB=$$tile_lib FLAT_MACRO_LEF=$(FLAT_MACRO_LEF) \
	        FLAT_NETLIST=$(1)/xtc_top.v FLAT_SPEF=$(1)/xtc_top.spef \
	        taskset -c $(FLAT_CPUS) openroad -threads 1 -no_splash -exit tests/flat_timing/view_timing.tcl \
	        > $$dir/views/session.log 2>&1; \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$dir FLAT_LIBS="$$libs" FLAT_SDC=$$sdc FLAT_PARASITICS=$(5) \
	        FLAT_HOLD_GOAL=$(FLAT_HOLD_GOAL) FLAT_PIN_BUDGETS=$(FLAT_PIN_BUDGETS) \
	        FLAT_VIEW_RESULT=$$dir/views/result.tcl $(if $(8),FLAT_TILE_RESULT=$(8)/tile_$${mode}_$${corner}/result.tcl) \
	        FLAT_TILE_DEF=$(3) FLAT_TOP_DEF=$(4) FLAT_TILE_PLACED=$(FLAT_TILE_PLACED) FLAT_TOP_PLACED=$(FLAT_TOP_PLACED) \
	        FLAT_TILE_NETLIST=$(1)/xtc_tile.v FLAT_TOP_NETLIST=$(1)/xtc_top.v \
	        FLAT_TILE_SPEF=$(1)/xtc_tile.spef FLAT_TOP_SPEF=$(1)/xtc_top.spef \
	        taskset -c $(FLAT_CPUS) sta -threads 1 -no_splash -exit tests/flat_timing/flat_timing.tcl \
	        > $$dir/sta.log 2>&1; echo $$? > $$dir/exit_code; } & \
	  done; \
	  wait; \
	done
endef

# Usage: $(call flat_scenes,DIR,TILE_DEF,TOP_DEF,PARASITICS)
# Every scene runs, whatever another one gave, and the summary turns them into the single result line.
define flat_scenes
	$(call flat_sessions,$(1),$(1),$(2),$(3),$(4),func shift)
	grep -h "^flat " $(addsuffix /sta.log,$(addprefix $(1)/,func_ss func_ff shift_ss shift_ff)) || true
	tclsh tests/flat_timing/summary.tcl $(1) $(4) $(FLAT_SCENES)
endef

# ROUTED CHECK
$(FLAT_DIR)/routed/xtc_tile.spef: $(wildcard $(abspath $(FLAT_TILE_DEF))) tests/flat_timing/extract.tcl
	$(call flat_extract,xtc_tile,$(FLAT_TILE_DEF),,extract,$(@D))

$(FLAT_DIR)/routed/xtc_top.spef: $(wildcard $(abspath $(FLAT_TOP_DEF) $(FLAT_MACRO_LEF))) tests/flat_timing/extract.tcl
	$(call flat_extract,xtc_top,$(FLAT_TOP_DEF),$(FLAT_MACRO_LEF),extract,$(@D))

flat-timing: $(FLAT_DIR)/routed/xtc_tile.spef $(FLAT_DIR)/routed/xtc_top.spef $(FLAT_SCRIPTS) $(FLAT_LIBS_ss) $(FLAT_LIBS_ff)
	$(call flat_scenes,$(FLAT_DIR)/routed,$(FLAT_TILE_DEF),$(FLAT_TOP_DEF),extract)

# ESTIMATE FROM PLACEMENT
# Propagated clocks need a tree, so the estimate reads the clock tree stage, which is placed and not yet routed.
# Its result line always fails, because estimated wires are no sign-off.
FLAT_TILE_ESTIMATE_DEF = build/xtc_tile/$(FLAT_ESTIMATE_STAGE).def
FLAT_TOP_ESTIMATE_DEF = build/xtc_top/$(FLAT_ESTIMATE_STAGE).def

$(FLAT_DIR)/estimate/xtc_tile.spef: $(wildcard $(abspath $(FLAT_TILE_ESTIMATE_DEF))) tests/flat_timing/extract.tcl
	$(call flat_extract,xtc_tile,$(FLAT_TILE_ESTIMATE_DEF),,estimate,$(@D))

$(FLAT_DIR)/estimate/xtc_top.spef: $(wildcard $(abspath $(FLAT_TOP_ESTIMATE_DEF) $(FLAT_MACRO_LEF))) tests/flat_timing/extract.tcl
	$(call flat_extract,xtc_top,$(FLAT_TOP_ESTIMATE_DEF),$(FLAT_MACRO_LEF),estimate,$(@D))

flat-timing-estimate: $(FLAT_DIR)/estimate/xtc_tile.spef $(FLAT_DIR)/estimate/xtc_top.spef $(FLAT_SCRIPTS) $(FLAT_LIBS_ss) \
  $(FLAT_LIBS_ff)
	$(call flat_scenes,$(FLAT_DIR)/estimate,$(FLAT_TILE_ESTIMATE_DEF),$(FLAT_TOP_ESTIMATE_DEF),estimate)

# TILE PIN BUDGETS
# What each tile pin's outside path takes, from the flat timing of both levels in func mode alone
# (tests/flat_timing/pin_budgets.tcl). BUDGET_PARASITICS is extract for routed layouts, or estimate for placed ones,
# whose wires are estimated from placement.
BUDGET_TILE_DEF ?= build/xtc_tile/final.def
BUDGET_TOP_DEF ?= build/xtc_top/final.def
BUDGET_PARASITICS ?= extract
BUDGET_DIR = $(FLAT_DIR)/budgets_$(BUDGET_PARASITICS)

.PHONY: tile-pin-budgets
tile-pin-budgets: $(FLAT_LIBS_ss) $(FLAT_LIBS_ff)
	$(call flat_extract,xtc_tile,$(BUDGET_TILE_DEF),,$(BUDGET_PARASITICS),$(BUDGET_DIR))
	$(call flat_extract,xtc_top,$(BUDGET_TOP_DEF),$(FLAT_MACRO_LEF),$(BUDGET_PARASITICS),$(BUDGET_DIR))
	$(call flat_sessions,$(BUDGET_DIR),$(BUDGET_DIR),$(BUDGET_TILE_DEF),$(BUDGET_TOP_DEF),$(BUDGET_PARASITICS),func)
	grep -h "pin budget" $(BUDGET_DIR)/func_ss/sta.log
	test -s $(BUDGET_DIR)/pin_budgets.tsv

# TIMING CORRELATION
# The top with the tile's Liberty against flat timing, class by class, at SS and FF in each mode of CORR_MODES. The
# tile alone, with its own SDC of the mode, stands against the flat figure of the paths inside the tiles. Shift
# mode reads the tile's shift views of the hand-off flow. It reads the routed check's extraction, and its sessions
# are its own, so that a flat check on other inputs leaves it untouched. Each session takes only the worst path of
# each endpoint, so a class's worst path in one session can hide behind another class's path in the other. Each
# class's worst path of either session is therefore timed in the other as well: flat timing times the worst paths of
# the top with the tile's Liberty and of the tile alone, and a second session of each (flat_paths) times flat
# timing's worst paths.
CORR_DIR ?= $(FLAT_DIR)/correlation
CORR_MODES ?= func shift
CORR_TILE_SDC ?= constraints/xtc_tile_func.sdc
CORR_TILE_SHIFT_SDC ?= constraints/xtc_tile_shift.sdc
CORR_SHIFT_TILE_LIB ?= $(HANDOFF)/xtc_tile/xtc_tile_shift_%.lib
CORR_TOLERANCE ?= 5

# Usage: $(call corr_tile_sessions,OUT_SUFFIX,EXTRA_ENV): the tile alone in every mode and corner, side by side.
define corr_tile_sessions
	@for mode in $(CORR_MODES); do \
	  if [ $$mode = func ]; then sdc=$(CORR_TILE_SDC); else sdc=$(CORR_TILE_SHIFT_SDC); fi; \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs="$(FLAT_LIBS_ss)"; else libs="$(FLAT_LIBS_ff)"; fi; \
	    out=$(CORR_DIR)/tile_$${mode}_$$corner$(1); mkdir -p $$out; \
	    FLAT_LEVEL=tile FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_LIBS="$$libs" \
	      FLAT_SDC=$$sdc FLAT_NETLIST=$(FLAT_DIR)/routed/xtc_tile.v FLAT_SPEF=$(FLAT_DIR)/routed/xtc_tile.spef $(2) \
	      taskset -c $(FLAT_CPUS) openroad -threads 1 -no_splash -exit tests/flat_timing/view_timing.tcl \
	      > $$out/session.log 2>&1 & \
	  done; \
	done; \
	wait
endef

timing-correlation: $(FLAT_DIR)/routed/xtc_tile.spef $(FLAT_DIR)/routed/xtc_top.spef $(FLAT_SCRIPTS) \
  tests/flat_timing/correlation.tcl $(FLAT_LIBS_ss) $(FLAT_LIBS_ff)
	rm -rf $(foreach mode,$(CORR_MODES),$(CORR_DIR)/tile_$(mode)_ss $(CORR_DIR)/tile_$(mode)_ff)
	$(call corr_tile_sessions)
	$(call flat_sessions,$(FLAT_DIR)/routed,$(CORR_DIR),$(FLAT_TILE_DEF),$(FLAT_TOP_DEF),extract,$(CORR_MODES),$(CORR_SHIFT_TILE_LIB),$(CORR_DIR))
	$(call corr_tile_sessions,/flat_paths,FLAT_PATHS=$(CORR_DIR)/$${mode}_$$corner/result.tcl)
	@for mode in $(CORR_MODES); do \
	  if [ $$mode = func ]; then sdc=$(FLAT_SDC_func); tile_lib=$(FLAT_TILE_VIEW); else sdc=$(FLAT_SDC_shift); tile_lib=$(CORR_SHIFT_TILE_LIB); fi; \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs="$(FLAT_LIBS_ss)"; else libs="$(FLAT_LIBS_ff)"; fi; \
	    out=$(CORR_DIR)/$${mode}_$$corner/flat_paths; mkdir -p $$out; \
	    FLAT_LEVEL=top FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
	      FLAT_TILE_LIB=$$(echo $$tile_lib | sed "s/%/$$corner/") FLAT_MACRO_LEF=$(FLAT_MACRO_LEF) \
	      FLAT_NETLIST=$(FLAT_DIR)/routed/xtc_top.v FLAT_SPEF=$(FLAT_DIR)/routed/xtc_top.spef \
	      FLAT_PATHS=$(CORR_DIR)/$${mode}_$$corner/result.tcl \
	      taskset -c $(FLAT_CPUS) openroad -threads 1 -no_splash -exit tests/flat_timing/view_timing.tcl \
	      > $$out/session.log 2>&1 & \
	  done; \
	done; \
	wait
	tclsh tests/flat_timing/correlation.tcl $(CORR_DIR) $(CORR_TOLERANCE) $(CORR_MODES)
