# PROJECT CHECKS
# Each check prints one result line and fails the make run on a missing input as on a fault.
CHECK_THREADS ?= 2
CHECK_DIR = build/checks
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1
CHECK_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM

# Layout databases written by the flow (flow/flow.mk)
CHECK_TILE_LAYOUT ?= build/xtc_tile/final.def
CHECK_TOP_LAYOUT ?= build/xtc_top/final.def

# Usage: $(call check_sim,DIR,TOP,ARGUMENTS,TAG)
# A run that ends without its PASS line fails, whatever the simulator's exit code.
define check_sim
	mkdir -p $(1)
	$(CHECK_SIM) --top $(2) $(3) > $(1)/sim.log 2>&1; status=$$?; \
	grep -iE "^$(4)(:| PASS| FAIL)" $(1)/sim.log || echo "$(4) FAIL: no result from the simulator (exit $$status), see $(1)/sim.log"; \
	[ $$status -eq 0 ] && grep -q "^$(4) PASS" $(1)/sim.log
endef

.PHONY: check-reset4 check-lms-gate check-scan-tile check-scan-top check-vtmix-tile check-vtmix-top

# FOUR-STATE RESET
RESET4_RTL ?= $(TOP_FILES)

check-reset4:
	$(call check_sim,$(CHECK_DIR)/reset4,reset4_tb,$(RESET4_RTL) tb/models/icg_model.sv tests/reset4/reset4_tb.sv,RESET4)

# LMS GATE AROUND A GROUP DISABLE (tests/lms_gate/lms_gate_tb.sv)
LMSGATE_RTL ?= $(TILE_FILES)

check-lms-gate:
	$(call check_sim,$(CHECK_DIR)/lms_gate,lms_gate_tb,$(LMSGATE_RTL) tb/models/icg_model.sv tests/lms_gate/lms_gate_tb.sv,LMSGATE)

# SCAN SHIFT
SCAN_TILE ?= $(CHECK_TILE_LAYOUT)
SCAN_TOP ?= $(CHECK_TOP_LAYOUT)

check-scan-tile:
	python3 tests/scan/scan_chains.py $(SCAN_TILE) --top xtc_tile --clock rx_clk \
		--liberty-dir $(CHECK_LIB_DIR) --icg-model tb/models/icg_model.sv --out $(CHECK_DIR)/scan_tile
	$(call check_sim,$(CHECK_DIR)/scan_tile,scan_tb,-f $(CHECK_DIR)/scan_tile/files.f,SCAN)

check-scan-top:
	python3 tests/scan/scan_chains.py $(SCAN_TOP) --block $(SCAN_TILE) --top xtc_top --clock rx_clk --clock fab_clk \
		--liberty-dir $(CHECK_LIB_DIR) --icg-model tb/models/icg_model.sv --out $(CHECK_DIR)/scan_top
	$(call check_sim,$(CHECK_DIR)/scan_top,scan_tb,-f $(CHECK_DIR)/scan_top/files.f,SCAN)

# VT MIX
VTMIX_TILE ?= $(CHECK_TILE_LAYOUT)
VTMIX_TOP ?= $(CHECK_TOP_LAYOUT)

check-vtmix-tile:
	python3 tests/vtmix/vt_mix.py --limit $(VTMIX_LIMIT) $(VTMIX_TILE)

check-vtmix-top:
	python3 tests/vtmix/vt_mix.py --limit $(VTMIX_LIMIT) $(VTMIX_TOP)
