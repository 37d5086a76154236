# TOOL VERSIONS
# Read from each tool's own version option (tool_version in flow/stamp.mk)
SYNTH_VERSION = $(call tool_version,SYNTH_VERSION,gatesyn --version)
PNR_VERSION = $(call tool_version,PNR_VERSION,laypnr --version)
SIM_VERSION = $(call tool_version,SIM_VERSION,poppy --version)
EQUIV_VERSION = $(call tool_version,EQUIV_VERSION,eqcheck --version)

.PHONY: tool-versions
tool-versions:
	@printf '%s\n' 'synthesis: $(SYNTH_VERSION)' 'router: $(PNR_VERSION)' 'simulator: $(SIM_VERSION)' \
	  'equivalence: $(EQUIV_VERSION)' 'OpenROAD: $(OPENROAD_VERSION)' 'KLayout: $(KLAYOUT_VERSION)'
