SYNTH_DIR = build/synth
TILE_UNITS = xtc_tile_front xtc_tile_fir xtc_tile_lms xtc_tile_regs xtc_tile_ctrl

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE_FILES = $(call design_files,xtc_tile)
TOP_FILES = $(call design_files,xtc_top)

# TILE
.PHONY: synth-tile synth-tile-trial synth-top

synth-tile: build/xtc_tile/synth.v

# The stage 7 carry vector is declared from bit 2 and the stage 8 register drives eq_data straight. Both are
# renamed as the sign-off RTL reading names them, so that its register check pairs them.
REGISTER_RENAMES = --shift u_fir.fir_carry_s7 -2 --port u_fir.z_s8 eq_data 10

build/xtc_tile/synth.v: $(SYNTH_DIR)/xtc_tile/synth.v $(call content_stamp,build/xtc_tile/synth,tools/register_names.py,REGISTER_RENAMES)
	mkdir -p $(@D)
	python3 tools/register_names.py $< $@ $(REGISTER_RENAMES)

# The netlist is the same at any thread count, so THREADS is left out of the stamp. The script reads the kit's slow
# libraries and LEF by its own path, which names the same files as these variables while PLATFORM_DIR is left at its
# default.
SYNTH_VARIABLES = SYNTH_VERSION LIB_FILES TECH_LEF SC_LEF

# Effort of the synthesis search. The result hangs on the order in which the tool meets the gates, by some 2% either
# way, and any change of the text draws it anew. High effort builds at medium as well and keeps the better. The
# tile takes it: with the LMS gate, medium drew a tile netlist of 22,832 cells that missed its clock by 115 ps at
# 889 ps, and the layout then spent its power goal on repair. The top keeps medium, at which 3.0-1250 was closed.
TILE_SYNTH_EFFORT ?= high
TOP_SYNTH_EFFORT ?= medium

# The tile is synthesized for TILE_SYNTH_PERIOD (the Makefile's), through a copy of its SDC in which only the line
# that sets the period differs. The copy fails if that line is not found.
$(SYNTH_DIR)/xtc_tile/func.sdc: $(call content_stamp,$(SYNTH_DIR)/xtc_tile/func_sdc,constraints/xtc_tile_func.sdc,TILE_SYNTH_PERIOD)
	mkdir -p $(@D)
	sed 's/^set period [0-9.]*$$/set period $(TILE_SYNTH_PERIOD)/' constraints/xtc_tile_func.sdc > $@
	[ "$$(grep -c '^set period $(TILE_SYNTH_PERIOD)$$' $@)" = 1 ] \
	  || { echo "synthesis: no single period line in constraints/xtc_tile_func.sdc"; rm -f $@; exit 1; }

$(SYNTH_DIR)/xtc_tile/synth.v: $(SYNTH_DIR)/xtc_tile/func.sdc \
    $(call content_stamp,$(SYNTH_DIR)/xtc_tile/synth,designs/xtc_tile.json $(TILE_FILES) constraints/xtc_tile_func.sdc tools/synth.tcl,\
      TILE_UNITS TILE_SYNTH_PERIOD TILE_SYNTH_EFFORT $(SYNTH_VARIABLES))
	mkdir -p $(@D)
	SYNTH_TOP=xtc_tile SYNTH_OUT=$(@D) SYNTH_SDC=$(SYNTH_DIR)/xtc_tile/func.sdc \
	SYNTH_RESETS=rx_rst_n SYNTH_UNITS="$(TILE_UNITS)" SYNTH_BOXES= SYNTH_BOX_LIBS= SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) gatesyn tools/synth.tcl $(TILE_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Trial builds with another CROSS_TAPS, kept apart from the netlist that the layout reads
CROSS_TAPS ?= 2

synth-tile-trial:
	mkdir -p $(SYNTH_DIR)/xtc_tile_cross_taps_$(CROSS_TAPS)
	SYNTH_TOP=xtc_tile SYNTH_OUT=$(SYNTH_DIR)/xtc_tile_cross_taps_$(CROSS_TAPS) SYNTH_SDC=constraints/xtc_tile_func.sdc \
	SYNTH_RESETS=rx_rst_n SYNTH_UNITS="$(TILE_UNITS)" SYNTH_BOXES= SYNTH_BOX_LIBS= SYNTH_PARAMETERS=CROSS_TAPS=$(CROSS_TAPS) SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) \
	gatesyn tools/synth.tcl $(TILE_FILES) > $(SYNTH_DIR)/xtc_tile_cross_taps_$(CROSS_TAPS)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/xtc_tile_cross_taps_$(CROSS_TAPS)/synth.log; exit 1; }

# TOP
# The tile stays a black box, timed by the routed tile's slow view. CI synthesizes the top before any tile is
# routed, with TOP_SYNTH_TILE_LIB empty, and the box then has no timing.
TOP_SYNTH_TILE_LIB ?= build/xtc_tile/views/xtc_tile_ss.lib

synth-top: build/xtc_top/synth.v

build/xtc_top/synth.v: $(SYNTH_DIR)/xtc_top/synth.v
	mkdir -p $(@D)
	cp $< $@

$(SYNTH_DIR)/xtc_top/synth.v: $(TOP_SYNTH_TILE_LIB) \
    $(call content_stamp,$(SYNTH_DIR)/xtc_top/synth,designs/xtc_top.json $(TOP_FILES) constraints/xtc_top_func.sdc tools/synth.tcl,\
      TOP_SYNTH_TILE_LIB TOP_SYNTH_EFFORT $(SYNTH_VARIABLES))
	mkdir -p $(@D)
	SYNTH_TOP=xtc_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/xtc_top_func.sdc \
	SYNTH_RESETS="rx_rst_n fab_rst_n" SYNTH_UNITS= SYNTH_BOXES=xtc_tile SYNTH_BOX_LIBS="$(TOP_SYNTH_TILE_LIB)" SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) gatesyn tools/synth.tcl $(TOP_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
