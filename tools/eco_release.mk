# RELEASE 1.1 SYNTHESIS AND EQUIVALENCE
# The patched RTL is synthesized as the 1.0 RTL is, into a folder of its own, and its netlist renamed the same
# way. It is the reference of the sign-off equivalence check; the ECO's layout is never built from it.
TILE_1_1_FILES = $(call design_files,xtc_tile_1_1)

.PHONY: synth-tile-1.1 equiv-tile-1.1

synth-tile-1.1: build/xtc_tile_1_1/synth.v

build/xtc_tile_1_1/synth.v: $(SYNTH_DIR)/xtc_tile_1_1/synth.v \
    $(call content_stamp,build/xtc_tile_1_1/synth,tools/register_names.py,REGISTER_RENAMES)
	mkdir -p $(@D)
	python3 tools/register_names.py $< $@ $(REGISTER_RENAMES)

# The patched copy is a prerequisite by date; it is made anew only when the sources or patches change.
$(SYNTH_DIR)/xtc_tile_1_1/synth.v: $(ECO_SOURCE)/applied.txt \
    $(call content_stamp,$(SYNTH_DIR)/xtc_tile_1_1/synth,designs/xtc_tile_1_1.json constraints/xtc_tile_func.sdc tools/synth.tcl,\
      TILE_UNITS)
	mkdir -p $(@D)
	SYNTH_TOP=xtc_tile SYNTH_OUT=$(@D) SYNTH_SDC=constraints/xtc_tile_func.sdc \
	SYNTH_RESETS=rx_rst_n SYNTH_UNITS="$(TILE_UNITS)" SYNTH_BOXES= SYNTH_BOX_LIBS= SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl $(TILE_1_1_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The routed ECO netlist against the patched RTL, in functional mode, with fill and tap cells left out.
equiv-tile-1.1: build/xtc_tile_1_1/final.v $(ECO_SOURCE)/applied.txt
	rm -rf $(EQUIV_DIR)/xtc_tile_1_1
	mkdir -p $(EQUIV_DIR)/xtc_tile_1_1/out
	sed -e 's/^\( *\)output scan_out;/\1wire scan_out;/' -e '/^module xtc_tile/,/);/{/^ *scan_out,$$/d}' \
		-e '/^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$/d' \
		build/xtc_tile_1_1/final.v > $(EQUIV_DIR)/xtc_tile_1_1/out/net.v
	gatesyn ref --top xtc_tile $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/xtc_tile_1_1/out/findings.txt -o $(EQUIV_DIR)/xtc_tile_1_1/out/ref.v $(TILE_1_1_FILES) \
		> $(EQUIV_DIR)/xtc_tile_1_1/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/xtc_tile_1_1/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(quoted_libs)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv_tile_placed.yaml > $(EQUIV_DIR)/xtc_tile_1_1/job.yaml
	cd $(EQUIV_DIR)/xtc_tile_1_1 && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.out; exit $$status
