# RELEASE 2.1 SYNTHESIS
# The patched RTL of both levels is synthesized as the 2.0 RTL is, into folders of its own, and the tile's netlist
# is renamed the same way. eco/eco.mk includes this file, because the rules name its patched copy.
TILE_2_1_FILES = $(call design_files,xtc_tile_2_1)
TOP_2_1_FILES = $(call design_files,xtc_top_2_1)

.PHONY: synth-tile-2.1 synth-top-2.1

synth-tile-2.1: build/xtc_tile_2_1/synth.v

synth-top-2.1: build/xtc_top_2_1/synth.v

# TILE
build/xtc_tile_2_1/synth.v: $(SYNTH_DIR)/xtc_tile_2_1/synth.v \
    $(call content_stamp,build/xtc_tile_2_1/synth,tools/register_names.py,REGISTER_RENAMES)
	mkdir -p $(@D)
	python3 tools/register_names.py $< $@ $(REGISTER_RENAMES)

# The patched copy is a prerequisite by date; it is made anew only when the sources or patches change.
$(SYNTH_DIR)/xtc_tile_2_1/synth.v: $(RELEASE_2_1_SOURCE)/applied.txt \
    $(call content_stamp,$(SYNTH_DIR)/xtc_tile_2_1/synth,designs/xtc_tile_2_1.json constraints/xtc_tile_func.sdc tools/synth.tcl,\
      TILE_UNITS $(SYNTH_VARIABLES))
	mkdir -p $(@D)
	SYNTH_TOP=xtc_tile SYNTH_OUT=$(@D) SYNTH_SDC=constraints/xtc_tile_func.sdc \
	SYNTH_RESETS=rx_rst_n SYNTH_UNITS="$(TILE_UNITS)" SYNTH_BOXES= SYNTH_BOX_LIBS= SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl $(TILE_2_1_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# TOP
# The tile stays a black box. Its ports are those of 2.0, so the 2.0 tile's slow view times it until a 2.1 view
# is given here.
TOP_2_1_SYNTH_TILE_LIB ?= $(TOP_SYNTH_TILE_LIB)

build/xtc_top_2_1/synth.v: $(SYNTH_DIR)/xtc_top_2_1/synth.v
	mkdir -p $(@D)
	cp $< $@

$(SYNTH_DIR)/xtc_top_2_1/synth.v: $(RELEASE_2_1_SOURCE)/applied.txt $(TOP_2_1_SYNTH_TILE_LIB) \
    $(call content_stamp,$(SYNTH_DIR)/xtc_top_2_1/synth,designs/xtc_top_2_1.json constraints/xtc_top_func.sdc tools/synth.tcl,\
      TOP_2_1_SYNTH_TILE_LIB $(SYNTH_VARIABLES))
	mkdir -p $(@D)
	SYNTH_TOP=xtc_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/xtc_top_func.sdc \
	SYNTH_RESETS="rx_rst_n fab_rst_n" SYNTH_UNITS= SYNTH_BOXES=xtc_tile SYNTH_BOX_LIBS="$(TOP_2_1_SYNTH_TILE_LIB)" \
	SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl $(TOP_2_1_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# EQUIVALENCE OF THE 2.1 LAYOUTS
# The routed netlists of the metal-only fix against the patched RTL, in functional mode, with fill and tap cells
# left out and scan_out taken off both sides.
.PHONY: equiv-tile-2.1 equiv-top-2.1
EQUIV_TILE_2_1_NETLIST ?= build/xtc_tile_2_1/final.v
EQUIV_TOP_2_1_NETLIST ?= build/xtc_top_2_1/final.v

# Usage: $(call equiv_2_1,TOP,NETLIST,FILES,REF_FLAGS,YAML)
define equiv_2_1
	rm -rf $(EQUIV_DIR)/$(1)_2_1
	mkdir -p $(EQUIV_DIR)/$(1)_2_1/out
	sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' -e '/^module $(1) /,/);/{/^ *scan_out,$$/d}' \
		-e '/^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$/d' $(2) > $(EQUIV_DIR)/$(1)_2_1/out/net.v
	gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out $(4) \
		--findings $(EQUIV_DIR)/$(1)_2_1/out/findings.txt -o $(EQUIV_DIR)/$(1)_2_1/out/ref.v $(3) \
		> $(EQUIV_DIR)/$(1)_2_1/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)_2_1/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(quoted_libs)|" -e "s|@THREADS@|$(THREADS)|" tools/$(5).yaml > $(EQUIV_DIR)/$(1)_2_1/job.yaml
	cd $(EQUIV_DIR)/$(1)_2_1 && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.out; exit $$status
endef

equiv-tile-2.1: $(RELEASE_2_1_SOURCE)/applied.txt
	$(call equiv_2_1,xtc_tile,$(EQUIV_TILE_2_1_NETLIST),$(TILE_2_1_FILES),,equiv_tile_placed)

equiv-top-2.1: $(RELEASE_2_1_SOURCE)/applied.txt
	$(call equiv_2_1,xtc_top,$(EQUIV_TOP_2_1_NETLIST),$(TOP_2_1_FILES),--blackbox xtc_tile,equiv_top_routed)
