# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
corner_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
export LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export SC_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Kit files whose content the stamps hold
KIT_VARIABLES = TECH_LEF SC_LEF LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SC_GDS

FLOW_LIB = $(wildcard flow/lib/*.tcl)

# Each stage reads the database of the stage before it and writes its own, with a DEF beside it.
define flow_stage
	$(PNR) flow/$(1)/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }
	$(call pnr_log_check,build/$(1)/$(2).log)
endef

# STAGE INPUTS
# A stage's committed scripts and the values that the flow gives it are held in its content stamp (flow/stamp.mk).
# The database of the stage before it is a prerequisite by date.
LAYOUT_VARIABLES = PNR_COMMAND PNR_VERSION PNR_HOOKS PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES FAST_LIB_FILES \
                   TYPICAL_LIB_FILES RESULTS_DIR SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS

# TILE
TILE = build/xtc_tile
build/xtc_tile/%: export RESULTS_DIR = $(TILE)
build/xtc_tile/%: export SDC_FILE = constraints/xtc_tile_func.sdc

# The top's stages name the tile's views as prerequisites, so the tile's stages would inherit the top's macro files.
build/xtc_tile/%: export ADDITIONAL_LEFS =
build/xtc_tile/%: export ADDITIONAL_LIBS =

.PHONY: tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-abstract tile
.PHONY: tile-check-floorplan tile-check-slices tile-check-routed tile-check-port-buffers

# Usage: $(call tile_stamp,STAGE,FILES)
tile_stamp = $(call content_stamp,$(TILE)/$(1),flow/xtc_tile/$(1).tcl flow/lib/common.tcl flow/lib/classes.tcl flow/lib/vt.tcl constraints/xtc_tile_func.sdc $(2),\
  $(LAYOUT_VARIABLES))

$(TILE)/setup.odb: $(TILE)/synth.v $(call tile_stamp,setup)
	$(call flow_stage,xtc_tile,setup)

$(TILE)/floorplan.odb: $(TILE)/setup.odb \
    $(call tile_stamp,floorplan,flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/bands.tcl flow/xtc_tile/slice_plan.tcl)
	$(call flow_stage,xtc_tile,floorplan)

$(TILE)/place.odb: $(TILE)/floorplan.odb $(call tile_stamp,place,flow/lib/scan.tcl flow/lib/bands.tcl flow/lib/spares.tcl $(PNR_HOOKS))
	$(call flow_stage,xtc_tile,place)

$(TILE)/cts.odb: $(TILE)/place.odb $(call tile_stamp,cts,flow/lib/bands.tcl $(PNR_HOOKS))
	$(call flow_stage,xtc_tile,cts)

$(TILE)/grt.odb: $(TILE)/cts.odb $(call tile_stamp,grt,flow/lib/bands.tcl $(PNR_HOOKS))
	$(call flow_stage,xtc_tile,grt)

$(TILE)/route.odb: $(TILE)/grt.odb $(call tile_stamp,route)
	$(call flow_stage,xtc_tile,route)

# ECO
# Repairs on the extracted routed tile, with a list of every cell added, resized or moved.
$(TILE)/eco.odb: $(TILE)/route.odb $(TILE)/route_open.spef $(call tile_stamp,eco,flow/lib/bands.tcl flow/lib/eco.tcl $(PNR_HOOKS))
	$(call flow_stage,xtc_tile,eco)

$(TILE)/final.odb: $(TILE)/eco.odb $(call tile_stamp,final)
	$(call flow_stage,xtc_tile,final)

$(TILE)/%.def: $(TILE)/%.odb ;

# OPEN EXTRACTION
# Parasitics of a routed stage as sign-off extracts them, for the ECO stage and the timing views.
# Usage: $(call open_extract,DEF,SPEF,MACRO_LEFS)
define open_extract
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) \
	  -no_splash -exit flow/lib/extract_open.tcl > $(2:.spef=_extract.log) 2>&1 || { tail -20 $(2:.spef=_extract.log); exit 1; }
endef

EXTRACT_VARIABLES = OPENROAD_VERSION PNR_THREADS PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES

$(TILE)/%_open.spef: $(TILE)/%.def $(call content_stamp,$(TILE)/%_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES))
	$(call open_extract,$<,$@,)

# GDS
# The kit's own cell layouts are merged in as instances, with the platform's layer map.
GDS_VARIABLES = KLAYOUT_VERSION PLATFORM_DIR TECH_LEF SC_LEF SC_GDS

$(TILE)/final.gds: $(TILE)/final.def $(call content_stamp,$(TILE)/final_gds,flow/lib/def_to_gds.py,$(GDS_VARIABLES))
	taskset -c $(PNR_CPUS) klayout -zz -r flow/lib/def_to_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_tile \
	  > $(TILE)/final_gds.log 2>&1 || { tail -20 $(TILE)/final_gds.log; exit 1; }

# VIEWS
$(TILE)/views/model.sdc: $(call content_stamp,$(TILE)/views/model_sdc,constraints/xtc_tile_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_tile_func.sdc > $@

$(TILE)/views/xtc_tile_%.lib: $(TILE)/final.odb $(TILE)/final_open.spef $(TILE)/views/model.sdc \
    $(call content_stamp,$(TILE)/views/%,flow/xtc_tile/views.tcl flow/lib/common.tcl,$(LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TILE)/views/model.sdc VIEW_SPEF=$(TILE)/final_open.spef $(PNR) flow/xtc_tile/views.tcl > $(TILE)/views/$*.log 2>&1 \
	  || { tail -20 $(TILE)/views/$*.log; exit 1; }

$(TILE)/views/xtc_tile.lef: $(TILE)/views/xtc_tile_ss.lib

TILE_VIEWS = $(TILE)/views/xtc_tile.lef $(foreach corner,ss tt ff,$(TILE)/views/xtc_tile_$(corner).lib)

tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-abstract: $(TILE_VIEWS)
tile: tile-gds tile-abstract $(TILE)/final.png

$(TILE)/final.png: export PICTURE_NETS = 1

# CHECKS
# The floorplan check reads the floorplan for sizes and bands, and the placed and routed tile for the scan chain,
# pins and layers. The slice check runs on the placed tile and again on the routed one.
CHECK_LEF = $(TECH_LEF) $(SC_LEF)

tile-check-floorplan: $(TILE)/floorplan.def $(TILE)/place.def
	python3 flow/checks/floorplan_check.py --def $(TILE)/floorplan.def --lef $(CHECK_LEF) --utilization 0.58
	python3 flow/checks/floorplan_check.py --def $(TILE)/place.def --lef $(CHECK_LEF) --scan

tile-check-slices: $(TILE)/place.def
	python3 flow/checks/slice_check.py --def $< --sites $(TILE)/slice_sites.tsv

tile-check-routed: $(TILE)/final.def
	python3 flow/checks/slice_check.py --def $< --sites $(TILE)/slice_sites.tsv
	python3 flow/checks/floorplan_check.py --def $< --lef $(CHECK_LEF) --scan

# An output port's buffer drives its port and nothing else.
tile-check-port-buffers:
	python3 flow/checks/port_buffer_check.py --def $(TILE)/final.def --lef $(CHECK_LEF)

# PICTURES
# OpenROAD's viewer draws a stage from its DEF.
PICTURE_VARIABLES = OPENROAD_VERSION PICTURE_NETS TECH_LEF SC_LEF ADDITIONAL_LEFS

build/%.png: build/%.def $(call content_stamp,build/%_picture,flow/lib/picture.tcl flow/lib/picture_view.tcl,$(PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_splash -exit flow/lib/picture.tcl > $(@:.png=_picture.log) 2>&1 \
	  || { tail -20 $(@:.png=_picture.log); exit 1; }

-include flow/xtc_top/top.mk

-include flow/checks/leaves.mk
