# TOP VIEWS AGAINST THE TOP'S OWN TIMING
# The layout files are named as inputs and never as prerequisites, so that a stale one never starts the layout flow.
TOP_VIEWS_TOP ?= build/xtc_top
TOP_VIEWS_TILE ?= build/xtc_tile
TOP_VIEWS_DIR ?= build/top_views
TOP_VIEWS_DEF ?= $(TOP_VIEWS_TOP)/final.def
TOP_VIEWS_SPEF ?= $(TOP_VIEWS_TOP)/final_open.spef
TOP_VIEWS_SDC ?= $(TOP_VIEWS_TOP)/views/model.sdc
TOP_VIEWS_VIEW_ss ?= $(TOP_VIEWS_TOP)/views/xtc_top_ss.lib
TOP_VIEWS_VIEW_ff ?= $(TOP_VIEWS_TOP)/views/xtc_top_ff.lib
TOP_VIEWS_TILE_LEF ?= $(TOP_VIEWS_TILE)/views/xtc_tile.lef
TOP_VIEWS_FUNC_SDC ?= constraints/xtc_top_func.sdc
TOP_VIEWS_CPUS ?= 4-7
TOP_VIEWS_TIMEOUT ?= 1800
TOP_VIEWS_TOLERANCE ?= 5
TOP_VIEWS_LIBS_ss = $(LIB_FILES)
TOP_VIEWS_LIBS_ff = $(FAST_LIB_FILES)

TOP_VIEWS_SCRIPTS = $(addprefix tests/top_views/,ports.tcl own_timing.tcl view_timing.tcl compare.tcl) \
  tests/flat_timing/common.tcl
TOP_VIEWS_INPUTS = $(TOP_VIEWS_DEF) $(TOP_VIEWS_SPEF) $(TOP_VIEWS_SDC) $(TOP_VIEWS_VIEW_ss) $(TOP_VIEWS_VIEW_ff) \
  $(TOP_VIEWS_TILE_LEF) $(TOP_VIEWS_TILE)/views/xtc_tile_ss.lib $(TOP_VIEWS_TILE)/views/xtc_tile_ff.lib \
  $(TOP_VIEWS_FUNC_SDC)

.PHONY: top-view-correlation

# The top is timed at SS and FF side by side on two threads each, then the view in a one-cell wrapper at both corners.
# Every session runs whatever another one gave, and the comparison turns them into the single result line.
top-view-correlation: $(TOP_VIEWS_SCRIPTS)
	@for file in $(TOP_VIEWS_INPUTS); do \
	  [ -r $$file ] || { echo "TOP VIEWS FAIL: missing input $$file"; exit 1; }; \
	done
	@grep -v '^set_driving_cell' $(TOP_VIEWS_FUNC_SDC) | cmp -s - $(TOP_VIEWS_SDC) \
	  || { echo "TOP VIEWS FAIL: $(TOP_VIEWS_SDC) is not $(TOP_VIEWS_FUNC_SDC) without its driving cells"; exit 1; }
	rm -rf $(foreach session,top view,$(foreach corner,ss ff,$(TOP_VIEWS_DIR)/$(session)_$(corner))) \
	  $(TOP_VIEWS_DIR)/top_views.txt
	mkdir -p $(foreach session,top view,$(foreach corner,ss ff,$(TOP_VIEWS_DIR)/$(session)_$(corner)))
	@start=$$(date +%s); \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(TOP_VIEWS_LIBS_ss)"; else libs="$(TOP_VIEWS_LIBS_ff)"; fi; \
	  TOP_VIEWS_CORNER=$$corner TOP_VIEWS_OUT=$(TOP_VIEWS_DIR)/top_$$corner TOP_VIEWS_LIBS="$$libs" \
	    TOP_VIEWS_TILE_LIB=$(TOP_VIEWS_TILE)/views/xtc_tile_$$corner.lib TOP_VIEWS_TILE_LEF=$(TOP_VIEWS_TILE_LEF) \
	    TOP_VIEWS_DEF=$(TOP_VIEWS_DEF) TOP_VIEWS_SPEF=$(TOP_VIEWS_SPEF) TOP_VIEWS_SDC=$(TOP_VIEWS_SDC) \
	    timeout $(TOP_VIEWS_TIMEOUT) taskset -c $(TOP_VIEWS_CPUS) openroad -threads 2 -no_splash -exit \
	    tests/top_views/own_timing.tcl > $(TOP_VIEWS_DIR)/top_$$corner/session.log 2>&1 & \
	done; \
	wait; \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then view=$(TOP_VIEWS_VIEW_ss); else view=$(TOP_VIEWS_VIEW_ff); fi; \
	  TOP_VIEWS_CORNER=$$corner TOP_VIEWS_OUT=$(TOP_VIEWS_DIR)/view_$$corner TOP_VIEWS_VIEW=$$view \
	    TOP_VIEWS_SDC=$(TOP_VIEWS_SDC) timeout $(TOP_VIEWS_TIMEOUT) taskset -c $(TOP_VIEWS_CPUS) sta -threads 1 \
	    -no_splash -exit tests/top_views/view_timing.tcl > $(TOP_VIEWS_DIR)/view_$$corner/session.log 2>&1 & \
	done; \
	wait; \
	echo "sessions took $$(( $$(date +%s) - start )) s"
	@grep -h "^top \|^view " $(foreach session,top view,$(foreach corner,ss ff,$(TOP_VIEWS_DIR)/$(session)_$(corner)/session.log)) \
	  | grep -v "classes\|bits," || true
	tclsh tests/top_views/compare.tcl $(TOP_VIEWS_DIR) $(TOP_VIEWS_TOLERANCE)
