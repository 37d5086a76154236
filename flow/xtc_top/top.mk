# TOP
TOP = build/xtc_top
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export SDC_FILE = constraints/xtc_top_func.sdc

# INPUTS FROM OTHER FLOWS
# The top is laid out against the routed tile: its views, its GDS and the top's netlist are prerequisites with
# rules of their own, so that one make call builds the tile first, also under -j.
TOP_NETLIST = build/xtc_top/synth.v
TILE_DELIVERED = build/xtc_tile/views
TOP_TILE_VIEWS = $(TILE_DELIVERED)
$(TOP)/%: export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/xtc_tile.lef
$(TOP)/%: export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/xtc_tile_ss.lib
$(TOP)/%: export TILE_SLOW_LIB = $(TOP_TILE_VIEWS)/xtc_tile_ss.lib
$(TOP)/%: export TILE_FAST_LIB = $(TOP_TILE_VIEWS)/xtc_tile_ff.lib
$(TOP)/%: export TILE_TYPICAL_LIB = $(TOP_TILE_VIEWS)/xtc_tile_tt.lib

# STAND-IN TILE VIEWS
# For early work on the top's floorplan and placement, before the tile is routed, views of the placed tile stand
# in. They are made and used only in their own folder, which no sign-off configuration reads.
TOP_EARLY = build/xtc_top_early
TILE_PLACED = build/xtc_tile/place.odb
TILE_INTERIM = $(TOP)/tile_interim

.PHONY: top-early
top-early: $(TILE_PLACED)
	$(MAKE) top-place TOP=$(TOP_EARLY) TOP_TILE_VIEWS=$(TOP_EARLY)/tile_interim

.PHONY: top-tile-interim top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-gds top-views top

# The tile's SDC without its driving cells, which the timing view would otherwise count into every arc.
$(TILE_INTERIM)/xtc_tile_func.sdc: $(call content_stamp,$(TILE_INTERIM)/xtc_tile_func_sdc,constraints/xtc_tile_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_tile_func.sdc > $@

$(TILE_INTERIM)/xtc_tile.lef $(TILE_INTERIM)/xtc_tile_ss.lib &: $(TILE_PLACED) $(TILE_INTERIM)/xtc_tile_func.sdc \
    $(call content_stamp,$(TILE_INTERIM)/views,flow/xtc_top/tile_interim.tcl flow/lib/common.tcl,\
      PNR_COMMAND PNR_VERSION PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES)
	RESULTS_DIR=$(TILE_INTERIM) ADDITIONAL_LEFS= ADDITIONAL_LIBS= TILE_DB=$< TILE_SDC=$(TILE_INTERIM)/xtc_tile_func.sdc \
	  $(PNR) flow/xtc_top/tile_interim.tcl > $(TILE_INTERIM)/views.log 2>&1 || { tail -40 $(TILE_INTERIM)/views.log; exit 1; }

top-tile-interim: $(TILE_INTERIM)/xtc_tile.lef $(TILE_INTERIM)/xtc_tile_ss.lib

# STAGES
TOP_LAYOUT_VARIABLES = $(LAYOUT_VARIABLES) TILE_SLOW_LIB TILE_FAST_LIB TILE_TYPICAL_LIB

# Usage: $(call top_stamp,STAGE,FILES)
top_stamp = $(call content_stamp,$(TOP)/$(1),flow/xtc_top/$(1).tcl flow/lib/common.tcl flow/lib/classes.tcl flow/lib/vt.tcl constraints/xtc_top_func.sdc $(2),\
  $(TOP_LAYOUT_VARIABLES))

$(TOP)/setup.odb: $(TOP_NETLIST) $(TOP_TILE_VIEWS)/xtc_tile.lef $(TOP_TILE_VIEWS)/xtc_tile_ss.lib $(call top_stamp,setup)
	$(call flow_stage,xtc_top,setup)

$(TOP)/floorplan.odb: $(TOP)/setup.odb $(call top_stamp,floorplan,flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/bands.tcl)
	$(call flow_stage,xtc_top,floorplan)

$(TOP)/place.odb: $(TOP)/floorplan.odb \
    $(call top_stamp,place,flow/lib/scan.tcl flow/lib/bands.tcl flow/lib/spares.tcl flow/xtc_top/clock_plan.tcl \
      flow/xtc_top/scan_chains.tcl flow/xtc_top/reports.tcl)
	$(call flow_stage,xtc_top,place)

# From the clock tree on, each stage reads the tile's slow and fast views as two corners.
TOP_CORNERS = $(TOP_TILE_VIEWS)/xtc_tile_ss.lib $(TOP_TILE_VIEWS)/xtc_tile_ff.lib
TOP_CORNER_SCRIPTS = flow/xtc_top/corners.tcl flow/xtc_top/reports.tcl

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP_CORNERS) \
    $(call top_stamp,cts,flow/lib/bands.tcl flow/xtc_top/clock_plan.tcl $(TOP_CORNER_SCRIPTS) $(PNR_HOOKS))
	$(call flow_stage,xtc_top,cts)

$(TOP)/global_route.odb: $(TOP)/cts.odb $(TOP_CORNERS) $(call top_stamp,global_route,flow/lib/bands.tcl $(TOP_CORNER_SCRIPTS) $(PNR_HOOKS))
	$(call flow_stage,xtc_top,global_route)

$(TOP)/route.odb: $(TOP)/global_route.odb $(TOP_CORNERS) $(call top_stamp,route,$(TOP_CORNER_SCRIPTS))
	$(call flow_stage,xtc_top,route)

# ECO
# Repairs on the extracted routed top, with a list of every cell added, resized or moved.
$(TOP)/%_open.spef: $(TOP)/%.def $(TOP_TILE_VIEWS)/xtc_tile.lef \
    $(call content_stamp,$(TOP)/%_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES) TOP_TILE_VIEWS)
	$(call open_extract,$<,$@,$(TOP_TILE_VIEWS)/xtc_tile.lef)

$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/route_open.spef $(TOP_CORNERS) \
    $(call top_stamp,eco,flow/lib/bands.tcl flow/lib/eco.tcl flow/lib/eco_electrical.tcl $(TOP_CORNER_SCRIPTS) $(PNR_HOOKS))
	$(call flow_stage,xtc_top,eco)

$(TOP)/final.odb: $(TOP)/eco.odb $(TOP_CORNERS) $(call top_stamp,final,$(TOP_CORNER_SCRIPTS))
	$(call flow_stage,xtc_top,final)

$(TOP)/final.def: $(TOP)/final.odb ;

# GDS
# The kit's cells and the tiles are merged in as instances of their own layouts.
TILE_GDS = build/xtc_tile/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(TILE_GDS) $(TOP_TILE_VIEWS)/xtc_tile.lef \
    $(call content_stamp,$(TOP)/final_gds,flow/xtc_top/top_gds.py,$(GDS_VARIABLES) TOP_TILE_VIEWS TILE_GDS)
	taskset -c $(PNR_CPUS) klayout -zz -r flow/xtc_top/top_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_top \
	  -rd macro=xtc_tile -rd macro_lef=$(TOP_TILE_VIEWS)/xtc_tile.lef -rd macro_gds=$(TILE_GDS) \
	  > $(TOP)/final_gds.log 2>&1 || { tail -20 $(TOP)/final_gds.log; exit 1; }

# The routed top is drawn with its wires by the common picture script, in place of the heat maps of the placement.
TOP_PICTURE_VARIABLES = OPENROAD_VERSION PNR_THREADS TECH_LEF SC_LEF ADDITIONAL_LEFS

$(TOP)/final.png: $(TOP)/final.def \
    $(call content_stamp,$(TOP)/final_picture,flow/lib/picture.tcl flow/lib/picture_view.tcl,$(TOP_PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) \
	  -no_splash -exit flow/lib/picture.tcl > $(TOP)/final_picture.log 2>&1 || { tail -20 $(TOP)/final_picture.log; exit 1; }

# VIEWS
$(TOP)/views/model.sdc: $(call content_stamp,$(TOP)/views/model_sdc,constraints/xtc_top_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_top_func.sdc > $@

$(TOP)/views/xtc_top_ss.lib: $(TOP_TILE_VIEWS)/xtc_tile_ss.lib
$(TOP)/views/xtc_top_tt.lib: $(TOP_TILE_VIEWS)/xtc_tile_tt.lib
$(TOP)/views/xtc_top_ff.lib: $(TOP_TILE_VIEWS)/xtc_tile_ff.lib
$(TOP)/views/xtc_top_%.lib: $(TOP)/final.odb $(TOP)/final_open.spef $(TOP)/views/model.sdc \
    $(call content_stamp,$(TOP)/views/%,flow/xtc_top/views.tcl flow/lib/common.tcl,$(TOP_LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TOP)/views/model.sdc VIEW_SPEF=$(TOP)/final_open.spef $(PNR) flow/xtc_top/views.tcl > $(TOP)/views/$*.log 2>&1 \
	  || { tail -20 $(TOP)/views/$*.log; exit 1; }

$(TOP)/views/xtc_top.lef: $(TOP)/views/xtc_top_ss.lib

TOP_VIEWS = $(TOP)/views/xtc_top.lef $(foreach corner,ss tt ff,$(TOP)/views/xtc_top_$(corner).lib)

top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds $(TOP)/final.png
top-views: $(TOP_VIEWS)
top: top-gds top-views

# PICTURES
$(TOP)/%.png: $(TOP)/%.def $(call content_stamp,$(TOP)/%_picture,flow/xtc_top/picture.tcl,$(TOP_PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) -no_splash -exit \
	  flow/xtc_top/picture.tcl > $(@:.png=_picture.log) 2>&1 || { tail -20 $(@:.png=_picture.log); exit 1; }

# Clock leaf buffers and their sinks on the routed top, drawn from the final DEF.
.PHONY: top-picture-leaves
top-picture-leaves: $(TOP)/leaves.png

$(TOP)/leaves.png: $(TOP)/final.def \
    $(call content_stamp,$(TOP)/leaves_picture,flow/xtc_top/leaves_picture.tcl,$(TOP_PICTURE_VARIABLES) LEAF_LIMIT)
	PICTURE_DEF=$< PICTURE_PNG=$@ LEAF_LIMIT=$(LEAF_LIMIT) QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/xtc_top/leaves_picture.tcl > $(TOP)/leaves_picture.log 2>&1 \
	  || { tail -20 $(TOP)/leaves_picture.log; exit 1; }

# FEED POINTS
# Every feed point of the sign-off configuration must sit on an M9 strap of its own net in the routed top. The
# layout is not rebuilt here, so a missing DEF fails the check.
.PHONY: top-check-feeds
top-check-feeds:
	python3 flow/xtc_top/feed_points.py --def $(TOP)/final.def --config signoff/xtc_top.toml

