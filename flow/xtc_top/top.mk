# TOP
TOP = build/xtc_top
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export SDC_FILE = constraints/xtc_top_func.sdc

# INPUTS FROM OTHER FLOWS
# The netlist and the tile's databases and views are named by their absolute paths, so that they count for
# timestamps but a stage of the top never starts synthesis or the tile's flow.
TOP_NETLIST = $(abspath $(TOP)/synth.v)
TILE_PLACED = $(abspath build/xtc_tile/place.odb)

# TILE VIEWS
# The top reads the views of the routed tile once its flow has written them, and until then the stand-in views
# made here from the placed tile.
TILE_DELIVERED = $(abspath build/xtc_tile/views)
TILE_INTERIM = $(TOP)/tile_interim
TOP_TILE_VIEWS ?= $(if $(wildcard $(TILE_DELIVERED)/xtc_tile.lef),$(TILE_DELIVERED),$(TILE_INTERIM))
$(TOP)/%: export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/xtc_tile.lef
$(TOP)/%: export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/xtc_tile_ss.lib

.PHONY: top-tile-interim top-floorplan top-place top-global-route

# The tile's SDC without its driving cells, which the timing view would otherwise count into every arc.
$(TILE_INTERIM)/xtc_tile_func.sdc: constraints/xtc_tile_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE_INTERIM)/xtc_tile.lef $(TILE_INTERIM)/xtc_tile_ss.lib &: $(TILE_PLACED) $(TILE_INTERIM)/xtc_tile_func.sdc flow/xtc_top/tile_interim.tcl
	RESULTS_DIR=$(TILE_INTERIM) ADDITIONAL_LEFS= ADDITIONAL_LIBS= TILE_DB=$< TILE_SDC=$(TILE_INTERIM)/xtc_tile_func.sdc \
	  $(PNR) flow/xtc_top/tile_interim.tcl > $(TILE_INTERIM)/views.log 2>&1 || { tail -40 $(TILE_INTERIM)/views.log; exit 1; }

top-tile-interim: $(TILE_INTERIM)/xtc_tile.lef $(TILE_INTERIM)/xtc_tile_ss.lib

# STAGES
$(TOP)/setup.odb: $(TOP_NETLIST) $(TOP_TILE_VIEWS)/xtc_tile.lef $(TOP_TILE_VIEWS)/xtc_tile_ss.lib flow/xtc_top/setup.tcl $(FLOW_LIB)
	$(call flow_stage,xtc_top,setup)

$(TOP)/floorplan.odb: $(TOP)/setup.odb flow/xtc_top/floorplan.tcl
	$(call flow_stage,xtc_top,floorplan)

$(TOP)/place.odb: $(TOP)/floorplan.odb flow/xtc_top/place.tcl flow/xtc_top/scan_chains.tcl flow/xtc_top/reports.tcl
	$(call flow_stage,xtc_top,place)

$(TOP)/global_route.odb: $(TOP)/place.odb flow/xtc_top/global_route.tcl flow/xtc_top/reports.tcl
	$(call flow_stage,xtc_top,global_route)

top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-global-route: $(TOP)/global_route.odb

# PICTURES
$(TOP)/%.png: $(TOP)/%.def flow/xtc_top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) -no_splash -exit \
	  flow/xtc_top/picture.tcl > $(@:.png=_picture.log) 2>&1 || { tail -20 $(@:.png=_picture.log); exit 1; }
