# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export LIB_FILES = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

FLOW_LIB = $(wildcard flow/lib/*.tcl)

# Each stage reads the database of the stage before it and writes its own, with a DEF beside it.
define flow_stage
	$(PNR) flow/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }
endef

# TILE
TILE = build/xtc_tile
build/xtc_tile/%: export RESULTS_DIR = $(TILE)
build/xtc_tile/%: export SDC_FILE = constraints/xtc_tile_func.sdc

.PHONY: tile-floorplan tile-place tile-abstract

$(TILE)/setup.odb: $(TILE)/synth.v flow/xtc_tile/setup.tcl $(FLOW_LIB)
	$(call flow_stage,xtc_tile,setup)

$(TILE)/floorplan.odb: $(TILE)/setup.odb flow/xtc_tile/floorplan.tcl flow/xtc_tile/slice_plan.tcl
	$(call flow_stage,xtc_tile,floorplan)

$(TILE)/place.odb: $(TILE)/floorplan.odb flow/xtc_tile/place.tcl
	$(call flow_stage,xtc_tile,place)

tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb

# PICTURES
# OpenROAD's viewer draws a stage from its DEF.
build/%.png: build/%.def flow/lib/picture.tcl flow/lib/picture_view.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(@:.png=_picture.log) 2>&1 \
	  || { tail -20 $(@:.png=_picture.log); exit 1; }
