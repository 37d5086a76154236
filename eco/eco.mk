# RELEASE 1.1
# The 1.0 design's RTL, tests and scripts stay as they are. The ECO's RTL and test changes are patches in eco/1.1,
# applied to a copy of the sources under the build folder, which the 1.1 design files and checks read.
RELEASE_1_1 = build/release_1_1
ECO_SOURCE = $(RELEASE_1_1)/src
ECO_PATCHES = $(sort $(wildcard eco/1.1/*.patch))
ECO_COPIED = rtl tb model tests/model tests/cases tests/reset4 tests/gen_cases.py
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied.txt

# Every patch must apply without fuzz or offset, so that a patch written against other sources fails here. The
# stamp lies beside the copy, which the recipe removes.
$(ECO_SOURCE)/applied.txt: $(call content_stamp,$(RELEASE_1_1)/source,$(ECO_COPIED_FILES) $(ECO_PATCHES),ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	rm -f $@.new
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_SOURCE)/patch.log 2>&1 \
	    && ! grep -qi "offset\|fuzz" $(ECO_SOURCE)/patch.log \
	    || { echo "ECO FAIL: $$patch does not apply cleanly"; cat $(ECO_SOURCE)/patch.log; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@

$(ECO_SOURCE)/%: $(ECO_SOURCE)/applied.txt ;

# TILE ECO
# The 1.1 tile is the routed 1.0 tile with the change's cells added in place of fill, its changed nets routed again.
TILE_1_1 = build/xtc_tile_1_1

$(TILE_1_1)/%: export RESULTS_DIR = $(TILE_1_1)
$(TILE_1_1)/%: export SDC_FILE = constraints/xtc_tile_func.sdc
$(TILE_1_1)/%: export ADDITIONAL_LEFS =
$(TILE_1_1)/%: export ADDITIONAL_LIBS =

.PHONY: tile-1.1 tile-1.1-eco

# Cells and connections on the 1.0 database, then the changed nets routed alone with every other wire held, and
# their wiring put back into the edited database.
# Usage: $(call eco_stamp,STAGE,FILES)
eco_stamp = $(call content_stamp,$(TILE_1_1)/$(1),flow/lib/common.tcl constraints/xtc_tile_func.sdc $(2),$(LAYOUT_VARIABLES))

$(TILE_1_1)/eco_placed.def: $(TILE)/final.odb $(TILE)/final_open.spef \
    $(call eco_stamp,eco_placed,flow/xtc_tile/eco_1_1.tcl flow/lib/eco.tcl)
	mkdir -p $(@D)
	ECO_START_DB=$(TILE)/final.odb ECO_START_SPEF=$(TILE)/final_open.spef $(PNR) flow/xtc_tile/eco_1_1.tcl \
	  > $(TILE_1_1)/eco.log 2>&1 || { tail -40 $(TILE_1_1)/eco.log; exit 1; }
	$(call pnr_log_check,$(TILE_1_1)/eco.log)

$(TILE_1_1)/eco_routed_scratch.def: $(TILE_1_1)/eco_placed.def $(call eco_stamp,eco_route,flow/xtc_tile/eco_1_1_route.tcl)
	$(PNR) flow/xtc_tile/eco_1_1_route.tcl > $(TILE_1_1)/eco_route.log 2>&1 || { tail -40 $(TILE_1_1)/eco_route.log; exit 1; }

$(TILE_1_1)/eco_routed.def: $(TILE_1_1)/eco_placed.def $(TILE_1_1)/eco_routed_scratch.def \
    $(call content_stamp,$(TILE_1_1)/eco_splice,flow/lib/def_splice.py,)
	python3 flow/lib/def_splice.py --base $(TILE_1_1)/eco_placed.def --routed $(TILE_1_1)/eco_routed_scratch.def \
	  --nets $(TILE_1_1)/eco_nets.txt --out $@

$(TILE_1_1)/final.odb: $(TILE_1_1)/eco_routed.def $(call eco_stamp,final,flow/xtc_tile/eco_1_1_final.tcl flow/lib/eco.tcl)
	$(PNR) flow/xtc_tile/eco_1_1_final.tcl > $(TILE_1_1)/final.log 2>&1 || { tail -40 $(TILE_1_1)/final.log; exit 1; }
	$(call pnr_log_check,$(TILE_1_1)/final.log)
$(TILE_1_1)/final.def $(TILE_1_1)/final.v: $(TILE_1_1)/final.odb ;

tile-1.1-eco: $(TILE_1_1)/final.odb

# 1.1 TILE VIEWS AND GDS
# The same rules as the 1.0 tile's, on the ECO's database.
$(TILE_1_1)/final_open.spef: $(TILE_1_1)/final.def \
    $(call content_stamp,$(TILE_1_1)/final_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES))
	$(call open_extract,$<,$@,)

$(TILE_1_1)/final.gds: $(TILE_1_1)/final.def $(call content_stamp,$(TILE_1_1)/final_gds,flow/lib/def_to_gds.py,$(GDS_VARIABLES))
	taskset -c $(PNR_CPUS) klayout -zz -r flow/lib/def_to_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_tile \
	  > $(TILE_1_1)/final_gds.log 2>&1 || { tail -20 $(TILE_1_1)/final_gds.log; exit 1; }

$(TILE_1_1)/views/model.sdc: $(call content_stamp,$(TILE_1_1)/views/model_sdc,constraints/xtc_tile_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_tile_func.sdc > $@

$(TILE_1_1)/views/xtc_tile_%.lib: $(TILE_1_1)/final.odb $(TILE_1_1)/final_open.spef $(TILE_1_1)/views/model.sdc \
    $(call content_stamp,$(TILE_1_1)/views/%,flow/xtc_tile/views.tcl flow/lib/common.tcl,$(LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TILE_1_1)/views/model.sdc VIEW_SPEF=$(TILE_1_1)/final_open.spef $(PNR) flow/xtc_tile/views.tcl \
	  > $(TILE_1_1)/views/$*.log 2>&1 || { tail -20 $(TILE_1_1)/views/$*.log; exit 1; }

$(TILE_1_1)/views/xtc_tile.lef: $(TILE_1_1)/views/xtc_tile_ss.lib

TILE_1_1_VIEWS = $(TILE_1_1)/views/xtc_tile.lef $(foreach corner,ss tt ff,$(TILE_1_1)/views/xtc_tile_$(corner).lib)

$(TILE_1_1)/final.png: export PICTURE_NETS = 1

tile-1.1: $(TILE_1_1)/final.gds $(TILE_1_1_VIEWS) $(TILE_1_1)/final.png

# SYNTHESIS AND EQUIVALENCE
include tools/eco_release.mk

# 1.1 TOP
# The top's layout is not touched. Its routed database and netlist are written out again unchanged, and it is
# extracted, timed, merged and given views again against the 1.1 tile.
TOP_1_1 = build/xtc_top_1_1
TILE_1_1_DELIVERED = $(TILE_1_1)/views

$(TOP_1_1)/%: export RESULTS_DIR = $(TOP_1_1)
$(TOP_1_1)/%: export SDC_FILE = constraints/xtc_top_func.sdc
$(TOP_1_1)/%: export ADDITIONAL_LEFS = $(TILE_1_1_DELIVERED)/xtc_tile.lef
$(TOP_1_1)/%: export ADDITIONAL_LIBS = $(TILE_1_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_1_1)/%: export TILE_SLOW_LIB = $(TILE_1_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_1_1)/%: export TILE_FAST_LIB = $(TILE_1_1_DELIVERED)/xtc_tile_ff.lib
$(TOP_1_1)/%: export TILE_TYPICAL_LIB = $(TILE_1_1_DELIVERED)/xtc_tile_tt.lib

.PHONY: top-1.1

$(TOP_1_1)/final.odb $(TOP_1_1)/final.def $(TOP_1_1)/final.v &: $(TOP)/final.odb \
    $(call content_stamp,$(TOP_1_1)/final,flow/xtc_top/release_1_1.tcl,$(TOP_LAYOUT_VARIABLES))
	mkdir -p $(@D)
	TOP_1_0_DB=$(TOP)/final.odb $(PNR) flow/xtc_top/release_1_1.tcl > $(TOP_1_1)/final.log 2>&1 \
	  || { tail -20 $(TOP_1_1)/final.log; exit 1; }

$(TOP_1_1)/synth.v: $(TOP)/synth.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_1_1)/final_open.spef: $(TOP_1_1)/final.def $(TILE_1_1_DELIVERED)/xtc_tile.lef \
    $(call content_stamp,$(TOP_1_1)/final_open_extract,flow/lib/extract_open.tcl,$(EXTRACT_VARIABLES))
	$(call open_extract,$<,$@,$(TILE_1_1_DELIVERED)/xtc_tile.lef)

$(TOP_1_1)/final.rpt: $(TOP_1_1)/final.odb $(TOP_1_1)/final_open.spef $(TILE_1_1_DELIVERED)/xtc_tile_ss.lib \
    $(TILE_1_1_DELIVERED)/xtc_tile_ff.lib $(call content_stamp,$(TOP_1_1)/timing,flow/xtc_top/timing_1_1.tcl \
      flow/xtc_top/corners.tcl flow/xtc_top/reports.tcl flow/lib/common.tcl constraints/xtc_top_func.sdc,$(TOP_LAYOUT_VARIABLES))
	$(PNR) flow/xtc_top/timing_1_1.tcl > $(TOP_1_1)/timing.log 2>&1 || { tail -40 $(TOP_1_1)/timing.log; exit 1; }
	$(call pnr_log_check,$(TOP_1_1)/timing.log)

$(TOP_1_1)/final.gds: $(TOP_1_1)/final.def $(TILE_1_1)/final.gds $(TILE_1_1_DELIVERED)/xtc_tile.lef \
    $(call content_stamp,$(TOP_1_1)/final_gds,flow/xtc_top/top_gds.py,$(GDS_VARIABLES))
	taskset -c $(PNR_CPUS) klayout -zz -r flow/xtc_top/top_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=xtc_top \
	  -rd macro=xtc_tile -rd macro_lef=$(TILE_1_1_DELIVERED)/xtc_tile.lef -rd macro_gds=$(TILE_1_1)/final.gds \
	  > $(TOP_1_1)/final_gds.log 2>&1 || { tail -20 $(TOP_1_1)/final_gds.log; exit 1; }

$(TOP_1_1)/final.png: $(TOP_1_1)/final.def \
    $(call content_stamp,$(TOP_1_1)/final_picture,flow/lib/picture.tcl flow/lib/picture_view.tcl,$(TOP_PICTURE_VARIABLES))
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) \
	  -no_splash -exit flow/lib/picture.tcl > $(TOP_1_1)/final_picture.log 2>&1 || { tail -20 $(TOP_1_1)/final_picture.log; exit 1; }

$(TOP_1_1)/views/model.sdc: $(call content_stamp,$(TOP_1_1)/views/model_sdc,constraints/xtc_top_func.sdc,)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/xtc_top_func.sdc > $@

$(TOP_1_1)/views/xtc_top_ss.lib: $(TILE_1_1_DELIVERED)/xtc_tile_ss.lib
$(TOP_1_1)/views/xtc_top_tt.lib: $(TILE_1_1_DELIVERED)/xtc_tile_tt.lib
$(TOP_1_1)/views/xtc_top_ff.lib: $(TILE_1_1_DELIVERED)/xtc_tile_ff.lib
$(TOP_1_1)/views/xtc_top_%.lib: $(TOP_1_1)/final.odb $(TOP_1_1)/final_open.spef $(TOP_1_1)/views/model.sdc \
    $(call content_stamp,$(TOP_1_1)/views/%,flow/xtc_top/views.tcl flow/lib/common.tcl,$(TOP_LAYOUT_VARIABLES))
	VIEW_CORNER=$* VIEW_SDC=$(TOP_1_1)/views/model.sdc VIEW_SPEF=$(TOP_1_1)/final_open.spef $(PNR) flow/xtc_top/views.tcl \
	  > $(TOP_1_1)/views/$*.log 2>&1 || { tail -20 $(TOP_1_1)/views/$*.log; exit 1; }

$(TOP_1_1)/views/xtc_top.lef: $(TOP_1_1)/views/xtc_top_ss.lib

TOP_1_1_VIEWS = $(TOP_1_1)/views/xtc_top.lef $(foreach corner,ss tt ff,$(TOP_1_1)/views/xtc_top_$(corner).lib)

top-1.1: $(TOP_1_1)/final.gds $(TOP_1_1)/final.rpt $(TOP_1_1)/final.png $(TOP_1_1_VIEWS) $(TOP_1_1)/synth.v

# 1.1 OWN CHECKS
# The project's checks of release 1.0, on the 1.1 layouts and the patched RTL, each into folders of its own. The
# recipes name their inputs, so that none of them starts the layout flow.
RELEASE_1_1_CHECKS = $(RELEASE_1_1)/checks
RELEASE_1_1_FLAT = $(RELEASE_1_1)/flat_timing
TOP_1_1_FILES = $(call design_files,xtc_top_1_1)
FLAT_1_1 = FLAT_DIR=$(RELEASE_1_1_FLAT) FLAT_TILE_DEF=$(TILE_1_1)/final.def FLAT_TOP_DEF=$(TOP_1_1)/final.def \
  FLAT_MACRO_LEF=$(TILE_1_1_DELIVERED)/xtc_tile.lef

OWN_CHECKS_1_1 = tile-check-routed-1.1 top-check-routed-1.1 top-check-feeds-1.1 check-reset4-1.1 check-scan-tile-1.1 \
  check-scan-top-1.1 check-vtmix-tile-1.1 check-vtmix-top-1.1 equiv-tile-1.1 flat-timing-1.1 timing-correlation-1.1 \
  top-view-correlation-1.1

.PHONY: own-checks-1.1 $(OWN_CHECKS_1_1)

own-checks-1.1: $(OWN_CHECKS_1_1)

# Every slice flop must still stand on its 1.0 site, fixed.
tile-check-routed-1.1:
	python3 flow/checks/slice_check.py --def $(TILE_1_1)/final.def --sites $(TILE)/slice_sites.tsv
	python3 flow/checks/floorplan_check.py --def $(TILE_1_1)/final.def --lef $(CHECK_LEF) --scan

top-check-routed-1.1:
	$(MAKE) top-check-routed TOP_CHECK_DIR=$(TOP_1_1) TOP_TILE_VIEWS=$(TILE_1_1_DELIVERED)

top-check-feeds-1.1:
	python3 flow/xtc_top/feed_points.py --def $(TOP_1_1)/final.def --config signoff/xtc_top_1_1.toml

check-reset4-1.1: $(ECO_SOURCE)/applied.txt
	$(call check_sim,$(RELEASE_1_1_CHECKS)/reset4,reset4_tb,$(TOP_1_1_FILES) $(ECO_SOURCE)/tb/models/icg_model.sv \
	  $(ECO_SOURCE)/tests/reset4/reset4_tb.sv,RESET4)

check-scan-tile-1.1:
	$(MAKE) check-scan-tile CHECK_TILE_LAYOUT=$(TILE_1_1)/final.def CHECK_DIR=$(RELEASE_1_1_CHECKS)

check-scan-top-1.1:
	$(MAKE) check-scan-top CHECK_TILE_LAYOUT=$(TILE_1_1)/final.def CHECK_TOP_LAYOUT=$(TOP_1_1)/final.def \
	  CHECK_DIR=$(RELEASE_1_1_CHECKS)

check-vtmix-tile-1.1:
	$(MAKE) check-vtmix-tile CHECK_TILE_LAYOUT=$(TILE_1_1)/final.def

check-vtmix-top-1.1:
	$(MAKE) check-vtmix-top CHECK_TOP_LAYOUT=$(TOP_1_1)/final.def

flat-timing-1.1:
	$(MAKE) flat-timing $(FLAT_1_1)

timing-correlation-1.1:
	$(MAKE) timing-correlation $(FLAT_1_1)

top-view-correlation-1.1:
	$(MAKE) top-view-correlation TOP_VIEWS_TOP=$(TOP_1_1) TOP_VIEWS_TILE=$(TILE_1_1) TOP_VIEWS_DIR=$(RELEASE_1_1)/top_views

# TOUCHED PATHS
# The slack through every changed net, before the ECO and after it, for the ECO note.
$(TILE_1_1)/eco_paths_%.tsv: $(TILE_1_1)/final.odb $(TILE_1_1)/final_open.spef $(TILE)/final_open.spef \
    $(call content_stamp,$(TILE_1_1)/eco_paths_%,flow/xtc_tile/eco_1_1_paths.tcl flow/lib/common.tcl flow/lib/eco.tcl,$(LAYOUT_VARIABLES))
	PATHS_DB=$(if $(filter before,$*),$(TILE),$(TILE_1_1))/final.odb \
	PATHS_SPEF=$(if $(filter before,$*),$(TILE),$(TILE_1_1))/final_open.spef PATHS_NETS=$(TILE_1_1)/eco_nets.txt \
	PATHS_OUT=$@ $(PNR) flow/xtc_tile/eco_1_1_paths.tcl > $(TILE_1_1)/eco_paths_$*.log 2>&1 \
	  || { tail -20 $(TILE_1_1)/eco_paths_$*.log; exit 1; }

tile-1.1: $(TILE_1_1)/eco_paths_before.tsv $(TILE_1_1)/eco_paths_after.tsv
