# RELEASE 2.1 LAYOUT
# Release 2.1 is a metal-only fix on the routed 2.0 databases, made of 2.0's spare gates and new wires. No cell is
# added, removed, resized or moved. The changed nets are routed alone with every other wire held, and their
# wiring is spliced into the edited layout.
ECO_LAYOUT_SCRIPTS = flow/lib/common.tcl flow/lib/eco.tcl flow/lib/spare_eco.tcl

# TILE
TILE_2_1 = build/xtc_tile_2_1

$(TILE_2_1)/%: export RESULTS_DIR = $(TILE_2_1)
$(TILE_2_1)/%: export SDC_FILE = constraints/xtc_tile_func.sdc
$(TILE_2_1)/%: export ADDITIONAL_LEFS =
$(TILE_2_1)/%: export ADDITIONAL_LIBS =

.PHONY: tile-2.1 tile-2.1-eco

# Usage: $(call tile_2_1_stamp,STAGE,FILES)
tile_2_1_stamp = $(call content_stamp,$(TILE_2_1)/$(1),constraints/xtc_tile_func.sdc $(2),$(LAYOUT_VARIABLES))

$(TILE_2_1)/eco_placed.def: $(TILE)/final.odb $(call tile_2_1_stamp,eco_placed,flow/xtc_tile/eco_2_1.tcl $(ECO_LAYOUT_SCRIPTS))
	mkdir -p $(@D)
	ECO_START_DB=$(TILE)/final.odb $(PNR) flow/xtc_tile/eco_2_1.tcl > $(TILE_2_1)/eco.log 2>&1 \
	  || { tail -40 $(TILE_2_1)/eco.log; exit 1; }
	$(call pnr_log_check,$(TILE_2_1)/eco.log)

$(TILE_2_1)/eco_routed_scratch.def: $(TILE_2_1)/eco_placed.def \
    $(call tile_2_1_stamp,eco_route,flow/lib/eco_route_held.tcl flow/lib/common.tcl)
	ECO_PLACED_DEF=$< ECO_NETS=$(TILE_2_1)/eco_nets.txt ECO_ROUTED_DEF=$@ ECO_TOP_LAYER=M5 \
	  $(PNR) flow/lib/eco_route_held.tcl > $(TILE_2_1)/eco_route.log 2>&1 || { tail -40 $(TILE_2_1)/eco_route.log; exit 1; }

$(TILE_2_1)/eco_routed.def: $(TILE_2_1)/eco_placed.def $(TILE_2_1)/eco_routed_scratch.def \
    $(call content_stamp,$(TILE_2_1)/eco_splice,flow/lib/def_splice.py,)
	python3 flow/lib/def_splice.py --base $(TILE_2_1)/eco_placed.def --routed $(TILE_2_1)/eco_routed_scratch.def \
	  --nets $(TILE_2_1)/eco_nets.txt --out $@

$(TILE_2_1)/final.odb: $(TILE_2_1)/eco_routed.def $(call tile_2_1_stamp,final,flow/xtc_tile/eco_2_1_final.tcl $(ECO_LAYOUT_SCRIPTS))
	$(PNR) flow/xtc_tile/eco_2_1_final.tcl > $(TILE_2_1)/final.log 2>&1 || { tail -40 $(TILE_2_1)/final.log; exit 1; }
	$(call pnr_log_check,$(TILE_2_1)/final.log)
$(TILE_2_1)/final.def $(TILE_2_1)/final.v: $(TILE_2_1)/final.odb ;

tile-2.1-eco: $(TILE_2_1)/final.odb

$(TILE_2_1)/final_open.spef: $(TILE_2_1)/final.def \
    $(call content_stamp,$(TILE_2_1)/final_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES))
	$(call open_extract,$<,$@,)

$(TILE_2_1)/final.gds: $(TILE_2_1)/final.def $(call content_stamp,$(TILE_2_1)/final_gds,flow/lib/def_to_gds.py,$(GDS_VARIABLES))
	taskset -c $(PNR_CPUS) klayout -zz -r flow/lib/def_to_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_tile \
	  > $(TILE_2_1)/final_gds.log 2>&1 || { tail -20 $(TILE_2_1)/final_gds.log; exit 1; }

# The tile's views as 2.0's, one corner a session.
$(TILE_2_1)/views/model.sdc: $(call content_stamp,$(TILE_2_1)/views/model_sdc,constraints/xtc_tile_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_tile_func.sdc > $@

$(TILE_2_1)/views/xtc_tile_%.lib: $(TILE_2_1)/final.odb $(TILE_2_1)/final_open.spef $(TILE_2_1)/views/model.sdc \
    $(call content_stamp,$(TILE_2_1)/views/%,flow/xtc_tile/views.tcl flow/lib/common.tcl,$(LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TILE_2_1)/views/model.sdc VIEW_SPEF=$(TILE_2_1)/final_open.spef $(PNR) flow/xtc_tile/views.tcl \
	  > $(TILE_2_1)/views/$*.log 2>&1 || { tail -20 $(TILE_2_1)/views/$*.log; exit 1; }

$(TILE_2_1)/views/xtc_tile.lef: $(TILE_2_1)/views/xtc_tile_ss.lib

TILE_2_1_VIEWS = $(TILE_2_1)/views/xtc_tile.lef $(foreach corner,ss tt ff,$(TILE_2_1)/views/xtc_tile_$(corner).lib)

$(TILE_2_1)/final.png: export PICTURE_NETS = 1

tile-2.1: $(TILE_2_1)/final.gds $(TILE_2_1_VIEWS) $(TILE_2_1)/final.png

# TOP
# The top takes its own fix on its routed 2.0 database, and is timed, merged and given views against the 2.1 tile.
TOP_2_1 = build/xtc_top_2_1
TILE_2_1_DELIVERED = $(TILE_2_1)/views

$(TOP_2_1)/%: export RESULTS_DIR = $(TOP_2_1)
$(TOP_2_1)/%: export SDC_FILE = constraints/xtc_top_func.sdc
$(TOP_2_1)/%: export ADDITIONAL_LEFS = $(TILE_2_1_DELIVERED)/xtc_tile.lef
$(TOP_2_1)/%: export ADDITIONAL_LIBS = $(TILE_2_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_2_1)/%: export TILE_SLOW_LIB = $(TILE_2_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_2_1)/%: export TILE_FAST_LIB = $(TILE_2_1_DELIVERED)/xtc_tile_ff.lib
$(TOP_2_1)/%: export TILE_TYPICAL_LIB = $(TILE_2_1_DELIVERED)/xtc_tile_tt.lib

.PHONY: top-2.1 top-2.1-eco

# Usage: $(call top_2_1_stamp,STAGE,FILES)
top_2_1_stamp = $(call content_stamp,$(TOP_2_1)/$(1),constraints/xtc_top_func.sdc $(2),$(TOP_LAYOUT_VARIABLES))

$(TOP_2_1)/eco_placed.def: $(TOP)/final.odb $(call top_2_1_stamp,eco_placed,flow/xtc_top/eco_2_1.tcl $(ECO_LAYOUT_SCRIPTS))
	mkdir -p $(@D)
	ECO_START_DB=$(TOP)/final.odb $(PNR) flow/xtc_top/eco_2_1.tcl > $(TOP_2_1)/eco.log 2>&1 \
	  || { tail -40 $(TOP_2_1)/eco.log; exit 1; }
	$(call pnr_log_check,$(TOP_2_1)/eco.log)

$(TOP_2_1)/eco_routed_scratch.def: $(TOP_2_1)/eco_placed.def $(TILE_2_1_DELIVERED)/xtc_tile.lef \
    $(TILE_2_1_DELIVERED)/xtc_tile_ss.lib $(call top_2_1_stamp,eco_route,flow/lib/eco_route_held.tcl flow/lib/common.tcl)
	ECO_PLACED_DEF=$< ECO_NETS=$(TOP_2_1)/eco_nets.txt ECO_ROUTED_DEF=$@ ECO_TOP_LAYER=M7 \
	  $(PNR) flow/lib/eco_route_held.tcl > $(TOP_2_1)/eco_route.log 2>&1 || { tail -40 $(TOP_2_1)/eco_route.log; exit 1; }

$(TOP_2_1)/eco_routed.def: $(TOP_2_1)/eco_placed.def $(TOP_2_1)/eco_routed_scratch.def \
    $(call content_stamp,$(TOP_2_1)/eco_splice,flow/lib/def_splice.py,)
	python3 flow/lib/def_splice.py --base $(TOP_2_1)/eco_placed.def --routed $(TOP_2_1)/eco_routed_scratch.def \
	  --nets $(TOP_2_1)/eco_nets.txt --out $@

TOP_2_1_CORNERS = $(TILE_2_1_DELIVERED)/xtc_tile.lef $(TILE_2_1_DELIVERED)/xtc_tile_ss.lib $(TILE_2_1_DELIVERED)/xtc_tile_ff.lib

$(TOP_2_1)/final.odb: $(TOP_2_1)/eco_routed.def $(TOP_2_1_CORNERS) \
    $(call top_2_1_stamp,final,flow/xtc_top/eco_2_1_final.tcl flow/lib/common.tcl $(TOP_CORNER_SCRIPTS))
	$(PNR) flow/xtc_top/eco_2_1_final.tcl > $(TOP_2_1)/final.log 2>&1 || { tail -40 $(TOP_2_1)/final.log; exit 1; }
	$(call pnr_log_check,$(TOP_2_1)/final.log)
$(TOP_2_1)/final.def $(TOP_2_1)/final.v: $(TOP_2_1)/final.odb ;

top-2.1-eco: $(TOP_2_1)/final.odb

$(TOP_2_1)/final_open.spef: $(TOP_2_1)/final.def $(TILE_2_1_DELIVERED)/xtc_tile.lef \
    $(call content_stamp,$(TOP_2_1)/final_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES))
	$(call open_extract,$<,$@,$(TILE_2_1_DELIVERED)/xtc_tile.lef)

$(TOP_2_1)/final.gds: $(TOP_2_1)/final.def $(TILE_2_1)/final.gds $(TILE_2_1_DELIVERED)/xtc_tile.lef \
    $(call content_stamp,$(TOP_2_1)/final_gds,flow/xtc_top/top_gds.py,$(GDS_VARIABLES))
	taskset -c $(PNR_CPUS) klayout -zz -r flow/xtc_top/top_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_top \
	  -rd macro=xtc_tile -rd macro_lef=$(TILE_2_1_DELIVERED)/xtc_tile.lef -rd macro_gds=$(TILE_2_1)/final.gds \
	  > $(TOP_2_1)/final_gds.log 2>&1 || { tail -20 $(TOP_2_1)/final_gds.log; exit 1; }

$(TOP_2_1)/final.png: $(TOP_2_1)/final.def \
    $(call content_stamp,$(TOP_2_1)/final_picture,flow/lib/picture.tcl flow/lib/picture_view.tcl,$(TOP_PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) \
	  -no_splash -exit flow/lib/picture.tcl > $(TOP_2_1)/final_picture.log 2>&1 || { tail -20 $(TOP_2_1)/final_picture.log; exit 1; }

$(TOP_2_1)/views/model.sdc: $(call content_stamp,$(TOP_2_1)/views/model_sdc,constraints/xtc_top_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_top_func.sdc > $@

$(TOP_2_1)/views/xtc_top_ss.lib: $(TILE_2_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_2_1)/views/xtc_top_tt.lib: $(TILE_2_1_DELIVERED)/xtc_tile_tt.lib
$(TOP_2_1)/views/xtc_top_ff.lib: $(TILE_2_1_DELIVERED)/xtc_tile_ff.lib
$(TOP_2_1)/views/xtc_top_%.lib: $(TOP_2_1)/final.odb $(TOP_2_1)/final_open.spef $(TOP_2_1)/views/model.sdc \
    $(call content_stamp,$(TOP_2_1)/views/%,flow/xtc_top/views.tcl flow/lib/common.tcl,$(TOP_LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TOP_2_1)/views/model.sdc VIEW_SPEF=$(TOP_2_1)/final_open.spef $(PNR) flow/xtc_top/views.tcl \
	  > $(TOP_2_1)/views/$*.log 2>&1 || { tail -20 $(TOP_2_1)/views/$*.log; exit 1; }

$(TOP_2_1)/views/xtc_top.lef: $(TOP_2_1)/views/xtc_top_ss.lib

TOP_2_1_VIEWS = $(TOP_2_1)/views/xtc_top.lef $(foreach corner,ss tt ff,$(TOP_2_1)/views/xtc_top_$(corner).lib)

top-2.1: $(TOP_2_1)/final.gds $(TOP_2_1)/final.png $(TOP_2_1_VIEWS)

# PICTURES OF THE FIX
# Each level whole and around its spare gates, with the changed nets highlighted.
ECO_PICTURE_VARIABLES = OPENROAD_VERSION TECH_LEF SC_LEF ADDITIONAL_LEFS

$(TILE_2_1)/eco_zoom.png: $(TILE_2_1)/eco.png ;
$(TOP_2_1)/eco_zoom.png: $(TOP_2_1)/eco.png ;
$(TILE_2_1)/eco.png $(TOP_2_1)/eco.png: build/%/eco.png: build/%/final.def build/%/eco_nets.txt \
    $(call content_stamp,build/%/eco_picture,flow/lib/picture_eco.tcl flow/lib/picture_eco_view.tcl,$(ECO_PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_ECO_NETS=build/$*/eco_nets.txt PICTURE_PNG=$@ PICTURE_ZOOM_PNG=build/$*/eco_zoom.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) -no_splash -exit \
	  flow/lib/picture_eco.tcl > build/$*/eco_picture.log 2>&1 || { tail -20 build/$*/eco_picture.log; exit 1; }

$(TILE_2_1)/eco_nets.txt: $(TILE_2_1)/eco_placed.def ;
$(TOP_2_1)/eco_nets.txt: $(TOP_2_1)/eco_placed.def ;

tile-2.1: $(TILE_2_1)/eco.png
top-2.1: $(TOP_2_1)/eco.png

# TOUCHED PATHS
# The worst slack through every changed net, in the 2.0 base and in 2.1, for the ECO note.
$(TILE_2_1)/eco_paths_%.tsv: $(TILE_2_1)/final.odb $(TILE_2_1)/final_open.spef $(TILE)/final_open.spef \
    $(call tile_2_1_stamp,eco_paths_%,flow/lib/eco_paths.tcl $(ECO_LAYOUT_SCRIPTS) flow/xtc_top/corners.tcl)
	PATHS_DB=$(if $(filter before,$*),$(TILE),$(TILE_2_1))/final.odb \
	PATHS_SPEF=$(if $(filter before,$*),$(TILE),$(TILE_2_1))/final_open.spef PATHS_NETS=$(TILE_2_1)/eco_nets.txt \
	PATHS_OUT=$@ $(PNR) flow/lib/eco_paths.tcl > $(TILE_2_1)/eco_paths_$*.log 2>&1 \
	  || { tail -20 $(TILE_2_1)/eco_paths_$*.log; exit 1; }

$(TOP_2_1)/eco_paths_before.tsv: export TILE_SLOW_LIB = $(TILE_DELIVERED)/xtc_tile_ss.lib
$(TOP_2_1)/eco_paths_before.tsv: export TILE_FAST_LIB = $(TILE_DELIVERED)/xtc_tile_ff.lib
$(TOP_2_1)/eco_paths_%.tsv: $(TOP_2_1)/final.odb $(TOP_2_1)/final_open.spef $(TOP)/final_open.spef \
    $(call top_2_1_stamp,eco_paths_%,flow/lib/eco_paths.tcl $(ECO_LAYOUT_SCRIPTS) flow/xtc_top/corners.tcl)
	PATHS_DB=$(if $(filter before,$*),$(TOP),$(TOP_2_1))/final.odb \
	PATHS_SPEF=$(if $(filter before,$*),$(TOP),$(TOP_2_1))/final_open.spef PATHS_NETS=$(TOP_2_1)/eco_nets.txt \
	PATHS_OUT=$@ $(PNR) flow/lib/eco_paths.tcl > $(TOP_2_1)/eco_paths_$*.log 2>&1 \
	  || { tail -20 $(TOP_2_1)/eco_paths_$*.log; exit 1; }

tile-2.1: $(TILE_2_1)/eco_paths_before.tsv $(TILE_2_1)/eco_paths_after.tsv
top-2.1: $(TOP_2_1)/eco_paths_before.tsv $(TOP_2_1)/eco_paths_after.tsv
