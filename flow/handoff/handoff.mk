# HAND-OFF PACKAGE
HANDOFF = build/handoff
HANDOFF_SCRATCH = build/handoff_scratch
HANDOFF_LEVELS = xtc_tile xtc_top
HANDOFF_CORNERS = ss tt ff
HANDOFF_SHIFT_CORNERS = ss ff
HANDOFF_VIEWS = $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_SHIFT_CORNERS))
HANDOFF_MODES = func shift
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS ?= 3
HANDOFF_SCRIPTS = flow/handoff

# RELEASE
# A release is packaged from each level's layout folder and design file. The sign-off report names its
# configuration but not its run, so each level's run is given here.
HANDOFF_RELEASE ?= 3.0.1-1250
HANDOFF_SOURCE_xtc_tile ?= build/xtc_tile
HANDOFF_SOURCE_xtc_top ?= build/xtc_top
HANDOFF_DESIGN_xtc_tile ?= designs/xtc_tile.json
HANDOFF_DESIGN_xtc_top ?= designs/xtc_top.json
HANDOFF_RUN_xtc_tile ?=
HANDOFF_RUN_xtc_top ?=
HANDOFF_REPORT_xtc_tile ?= build/signoff/xtc_tile/report.json
HANDOFF_REPORT_xtc_top ?= build/signoff/xtc_top/report.json

handoff_kit_ss = $(LIB_FILES)
handoff_kit_tt = $(TYPICAL_LIB_FILES)
handoff_kit_ff = $(FAST_LIB_FILES)
handoff_kit_shift_ss = $(LIB_FILES)
handoff_kit_shift_ff = $(FAST_LIB_FILES)
handoff_label_ss = SS
handoff_label_tt = TT
handoff_label_ff = FF

HANDOFF_KIT_LEFS = $(TECH_LEF) $(SC_LEF)
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -threads $(HANDOFF_THREADS) -no_splash -exit

handoff_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HANDOFF_DESIGN_$(1)))

# LAYOUT FILES
handoff_layout = $(addprefix $(HANDOFF_SOURCE_$(1))/,final.gds final.v final.odb final_open.spef views/$(1).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),views/$(1)_$(corner).lib))

# LEVEL INPUTS
# The tile's views are read with the top's netlist, which instantiates the tile sixteen times. The top's own
# views are read with a wrapper that connects every port of its RTL.
handoff_smoke_netlist_xtc_tile = $(HANDOFF)/xtc_top/xtc_top.v
handoff_smoke_top_xtc_tile = xtc_top
handoff_smoke_kit_xtc_tile = yes
handoff_smoke_netlist_xtc_top = $(HANDOFF_SCRATCH)/xtc_top/xtc_top_wrapper.v
handoff_smoke_top_xtc_top = xtc_top_wrapper
handoff_smoke_kit_xtc_top =

handoff_macro_libs_xtc_tile =
handoff_macro_lefs_xtc_tile =
handoff_macro_libs_xtc_top = $(HANDOFF)/xtc_tile/xtc_tile_ss.lib
handoff_macro_lefs_xtc_top = $(HANDOFF)/xtc_tile/xtc_tile.lef

# The top's shift views read the tile's shift view of the same corner, as its func views read the tile's.
handoff_shift_macro_libs_xtc_tile =
handoff_shift_macro_libs_xtc_top = $(HANDOFF)/xtc_tile/xtc_tile_shift_%.lib

handoff_gds_macros_xtc_tile =
handoff_gds_macros_xtc_top = --macro xtc_tile $(HANDOFF)/xtc_tile/xtc_tile.lef

handoff_slang_xtc_tile =
handoff_slang_xtc_top = --blackboxed-module xtc_tile

define handoff_level
# The final stage writes the netlist beside its database.
$(HANDOFF_SOURCE_$(1))/final.v: $(HANDOFF_SOURCE_$(1))/final.odb ;

# COPIES
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_SOURCE_$(1))/final_open.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# ABSTRACT
# The layout flow's abstract gives every pin USE SIGNAL, and the top's layout reads the tile's as it is. The
# package's copy gives the design's clocks USE CLOCK, which chip integration builds its clock tree from.
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_SOURCE_$(1))/views/$(1).lef $(HANDOFF_DESIGN_$(1)) $(HANDOFF_SCRIPTS)/lef_clock_pins.py
	mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/lef_clock_pins.py --lef $$< --design $(HANDOFF_DESIGN_$(1)) --macro $(1) --out $$@

# LIBERTY
# The timing model states no operating conditions, so the copy takes them from the kit's libraries of its corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: \
    $(HANDOFF_SOURCE_$(1))/views/$(1)_%.lib $(HANDOFF_SCRIPTS)/liberty_conditions.py
	mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/liberty_conditions.py --view $$< --out $$@ --corner $$(handoff_label_$$*) \
	  --kit $$(handoff_kit_$$*)

$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF)/$(1)/$(1)_shift_$(corner).lib): $(HANDOFF)/$(1)/$(1)_shift_%.lib: \
    $(HANDOFF_SCRATCH)/$(1)/views/$(1)_shift_%.lib $(HANDOFF_SCRIPTS)/liberty_conditions.py
	mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/liberty_conditions.py --view $$< --out $$@ --corner $$(handoff_label_$$*) \
	  --kit $$(handoff_kit_$$*)

# SHIFT VIEWS
# The router writes them from the routed database as it writes the func views, from the shift SDC less its
# set_driving_cell lines. Each corner has a session of its own, because with several corners loaded the fast
# view gets the slow clock-to-output.
$(HANDOFF_SCRATCH)/$(1)/shift_model.sdc: constraints/$(1)_shift.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

handoff_shift_raw_$(1) = $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_SCRATCH)/$(1)/views/$(1)_shift_$(corner).lib)
$$(handoff_shift_raw_$(1)): private PNR_CPUS = $(HANDOFF_CPUS)
$$(handoff_shift_raw_$(1)): private PNR_THREADS = $(HANDOFF_THREADS)
$$(handoff_shift_raw_$(1)): $(HANDOFF_SCRATCH)/$(1)/views/$(1)_shift_%.lib: $(HANDOFF_SOURCE_$(1))/final.odb \
    $(HANDOFF_SOURCE_$(1))/final_open.spef $(HANDOFF_SCRATCH)/$(1)/shift_model.sdc $(handoff_shift_macro_libs_$(1)) \
    $(HANDOFF_SCRIPTS)/shift_views.tcl $(HANDOFF_SCRIPTS)/view_log.py
	mkdir -p $$(@D)
	rm -f $$@
	HANDOFF_KIT_LIBS="$$(handoff_kit_$$*)" HANDOFF_MACRO_LIBS="$$(subst %,$$*,$(handoff_shift_macro_libs_$(1)))" \
	  HANDOFF_DB=$(HANDOFF_SOURCE_$(1))/final.odb HANDOFF_SDC=$(HANDOFF_SCRATCH)/$(1)/shift_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF_SOURCE_$(1))/final_open.spef HANDOFF_TOP=$(1) HANDOFF_LIBRARY=$(1)_shift_$$* HANDOFF_VIEW=$$@ \
	  $$(PNR) $(HANDOFF_SCRIPTS)/shift_views.tcl > $$(@D)/shift_$$*.log 2>&1 || { tail -20 $$(@D)/shift_$$*.log; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/view_log.py --label "shift view $(1) $$*" --log $$(@D)/shift_$$*.log --view $$@ \
	  --stamp $$(@D)/shift_$$*.ok

$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_SCRATCH)/$(1)/views/shift_$(corner).ok): \
    $(HANDOFF_SCRATCH)/$(1)/views/shift_%.ok: $(HANDOFF_SCRATCH)/$(1)/views/$(1)_shift_%.lib ;

# RTL PORTS
$(HANDOFF_SCRATCH)/$(1)/rtl_ports.json: $(HANDOFF_DESIGN_$(1)) $(call handoff_design_files,$(1))
	mkdir -p $$(@D)
	taskset -c $(HANDOFF_CPUS) yosys -q -l $$(@D)/rtl_ports.log \
	  -p "$$(foreach lib,$$(LIB_FILES),read_liberty -lib $$(lib); ) read_slang $(call handoff_design_files,$(1)) \
	  --top $(1) $(handoff_slang_$(1)); select -module $(1); write_json -selected $$@"

$(HANDOFF_SCRATCH)/$(1)/$(1)_wrapper.v: $(HANDOFF_SCRATCH)/$(1)/rtl_ports.json $(HANDOFF_SCRIPTS)/wrapper.py
	python3 $(HANDOFF_SCRIPTS)/wrapper.py --ports $$< --level $(1) --out $$@

# PORT CHECK
$(HANDOFF_SCRATCH)/$(1)/ports.ok: $(HANDOFF_SCRATCH)/$(1)/rtl_ports.json $(HANDOFF_DESIGN_$(1)) $(HANDOFF)/$(1)/$(1).lef \
    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/$(1)_$(view).lib) \
    $(HANDOFF_SCRIPTS)/port_check.py $(HANDOFF_SCRIPTS)/rtl_ports.py
	python3 $(HANDOFF_SCRIPTS)/port_check.py --level $(1) --ports $$< --design $(HANDOFF_DESIGN_$(1)) \
	  --lef $(HANDOFF)/$(1)/$(1).lef --lib $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/$(1)_$(view).lib) \
	  --stamp $$@

# GDS CHECK
$(HANDOFF_SCRATCH)/$(1)/gds.ok: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
    $(handoff_macro_lefs_$(1)) $(HANDOFF_SCRIPTS)/gds_check.py
	mkdir -p $$(@D)
	taskset -c $(HANDOFF_CPUS) python3 $(HANDOFF_SCRIPTS)/gds_check.py --level $(1) --gds $$< --lef $(HANDOFF)/$(1)/$(1).lef \
	  --netlist $(HANDOFF)/$(1)/$(1).v $(handoff_gds_macros_$(1)) --stamp $$@

# VIEW SMOKE TESTS
$(HANDOFF_SCRATCH)/$(1)/smoke_%.ok: $(HANDOFF)/$(1)/$(1)_%.lib $(handoff_smoke_netlist_$(1)) \
    $(HANDOFF_SCRIPTS)/view_smoke.py $(HANDOFF_SCRIPTS)/view_smoke.tcl $(HANDOFF_SCRIPTS)/unclocked_pins.txt
	mkdir -p $$(@D)
	taskset -c $(HANDOFF_CPUS) python3 $(HANDOFF_SCRIPTS)/view_smoke.py --label "view smoke $(1) $$*" --level $(1) \
	  --view $$< --netlist $(handoff_smoke_netlist_$(1)) --top $(handoff_smoke_top_$(1)) \
	  --kit-libs $$(if $(handoff_smoke_kit_$(1)),$$(handoff_kit_$$*)) --kit-lefs $(SC_LEF) \
	  --waivers $(HANDOFF_SCRIPTS)/unclocked_pins.txt --log $$(@D)/smoke_$$*.log --stamp $$@

# RESOLVED CONSTRAINTS
# The timer writes each mode's SDC from the routed netlist and SPEF at SS, then reads it back alone. Both
# sessions must time the layout alike before the resolved SDC goes into the package.
$(HANDOFF)/$(1)/$(1)_%.resolved.sdc $(HANDOFF_SCRATCH)/$(1)/sdc_%.ok: constraints/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
    $(handoff_macro_libs_$(1)) $(handoff_macro_lefs_$(1)) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl $(HANDOFF_SCRIPTS)/sdc_readback.py
	mkdir -p $(HANDOFF_SCRATCH)/$(1)
	rm -f $(HANDOFF)/$(1)/$(1)_$$*.resolved.sdc $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.*
	HANDOFF_STEP=resolve HANDOFF_KIT_LIBS="$(LIB_FILES)" HANDOFF_MACRO_LIBS="$(handoff_macro_libs_$(1))" \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(handoff_macro_lefs_$(1))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$$< HANDOFF_RESOLVED=$(HANDOFF_SCRATCH)/$(1)/sdc_$$*.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl > $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.resolve.log 2>&1 \
	  || { tail -20 $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.resolve.log; exit 1; }
	HANDOFF_STEP=readback HANDOFF_KIT_LIBS="$(LIB_FILES)" HANDOFF_MACRO_LIBS="$(handoff_macro_libs_$(1))" \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(handoff_macro_lefs_$(1))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_RESOLVED=$(HANDOFF_SCRATCH)/$(1)/sdc_$$*.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl > $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.readback.log 2>&1 \
	  || { tail -20 $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.readback.log; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/sdc_readback.py --label "resolved sdc $(1) $$*" --resolved $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.sdc \
	  --resolve-log $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.resolve.log --readback-log $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.readback.log \
	  --kit-lefs $(SC_LEF) --stamp $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.ok
	cp $(HANDOFF_SCRATCH)/$(1)/sdc_$$*.sdc $(HANDOFF)/$(1)/$(1)_$$*.resolved.sdc

# MANIFEST
# It is written on every call, so that the commit and the state of the tree are those of the call.
HANDOFF_FILES_$(1) = \
  $(1).gds layout - - $(HANDOFF_SOURCE_$(1))/final.gds \
  $(1).lef abstract - - $(HANDOFF_SOURCE_$(1))/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib timing_model $(corner) func $(HANDOFF_SOURCE_$(1))/views/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(1)_shift_$(corner).lib timing_model $(corner) shift $(HANDOFF_SOURCE_$(1))/final.odb) \
  $(1).v netlist - - $(HANDOFF_SOURCE_$(1))/final.v \
  $(1).spef parasitics - - $(HANDOFF_SOURCE_$(1))/final_open.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc constraints_source - $(mode) constraints/$(1)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).resolved.sdc constraints_resolved ss $(mode) constraints/$(1)_$(mode).sdc)

HANDOFF_CHECKS_$(1) = $(HANDOFF_SCRATCH)/$(1)/gds.ok $(HANDOFF_SCRATCH)/$(1)/ports.ok \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_SCRATCH)/$(1)/views/shift_$(corner).ok) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_SCRATCH)/$(1)/smoke_$(view).ok) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SCRATCH)/$(1)/sdc_$(mode).ok)

$(HANDOFF)/$(1)/manifest.json: $$(addprefix $(HANDOFF)/$(1)/,$$(filter $(1)%,$$(HANDOFF_FILES_$(1)))) \
    $$(HANDOFF_CHECKS_$(1)) $(HANDOFF_REPORT_$(1)) runs/runs.csv $(HANDOFF_SCRIPTS)/manifest.py handoff-force
	python3 $(HANDOFF_SCRIPTS)/manifest.py --level $(1) --package $(HANDOFF)/$(1) --release "$(HANDOFF_RELEASE)" \
	  --run "$$(HANDOFF_RUN_$(1))" --report $(HANDOFF_REPORT_$(1)) \
	  --inputs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_REPORT_$(level))) \
	  --runs runs/runs.csv $$(foreach word,$$(HANDOFF_FILES_$(1)),$$(if $$(filter $(1)%,$$(word)),--file) $$(word)) \
	  --checks $$(HANDOFF_CHECKS_$(1)) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# TARGETS
.PHONY: handoff handoff-run handoff-as-built handoff-selftest handoff-force
handoff-force:

handoff-run:
	$(foreach level,$(HANDOFF_LEVELS),python3 $(HANDOFF_SCRIPTS)/manifest.py --level $(level) --check-run \
	  --run "$(HANDOFF_RUN_$(level))" --report $(HANDOFF_REPORT_$(level)) --runs runs/runs.csv &&) true

handoff: handoff-run $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.json)

# The package of the layout as it stands, whatever make would otherwise rebuild ahead of it.
handoff-as-built:
	$(MAKE) handoff $(foreach level,$(HANDOFF_LEVELS),$(addprefix -o ,$(call handoff_layout,$(level))))

# Each check of the package must fail on a doctored copy of what it reads. The package must be built first.
handoff-selftest:
	taskset -c $(HANDOFF_CPUS) python3 $(HANDOFF_SCRIPTS)/selftest.py --package $(HANDOFF) --scratch $(HANDOFF_SCRATCH) \
	  --kit-ss $(handoff_kit_ss) --kit-ff $(handoff_kit_ff) --kit-lefs $(SC_LEF) --tile-source $(HANDOFF_SOURCE_xtc_tile) \
	  --tile-design $(HANDOFF_DESIGN_xtc_tile) --tile-report $(HANDOFF_REPORT_xtc_tile) --top-design $(HANDOFF_DESIGN_xtc_top) \
	  --timer-env "HANDOFF_KIT_LIBS=$(LIB_FILES)" HANDOFF_MACRO_LIBS= "HANDOFF_LEFS=$(HANDOFF_KIT_LEFS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/xtc_tile/xtc_tile.v HANDOFF_TOP=xtc_tile HANDOFF_SPEF=$(HANDOFF)/xtc_tile/xtc_tile.spef
