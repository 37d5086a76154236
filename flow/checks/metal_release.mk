# METAL-ONLY RELEASE CHECKS
# A metal-only release is held to its base. The base, rebuilt from its release commit, must equal the digests that
# were committed at the base's release, its masks may change only in metal and via layers, and its fix may use
# only the spares that its lists name. None of them runs on a new base such as 3.0, whose own checks are the design
# checks. A metal-only release names its files:
#   METAL_BASE_DIGESTS  digest list of the base, written by base_digests.py --write at the base's release
#   METAL_BASE_NAME     the base release, for the verdict
#   MASK_TILE_BEFORE, MASK_TILE_AFTER, MASK_TOP_BEFORE, MASK_TOP_AFTER (masks.mk)
#   SPARE_TILE_USED, SPARE_TOP_USED and the fix's DEFs (spares.mk)
METAL_BASE_DIGESTS ?=
METAL_BASE_NAME ?= the base release
METAL_BASE_BUILD ?= build

.PHONY: check-base metal-release-checks metal-release-faults

check-base:
	$(if $(strip $(METAL_BASE_DIGESTS)),,$(error METAL_BASE_DIGESTS must name the base's digest list))
	python3 flow/checks/base_digests.py --build $(METAL_BASE_BUILD) --check $(METAL_BASE_DIGESTS) \
	  --base "$(METAL_BASE_NAME)"

metal-release-checks: check-base check-masks-tile check-masks-top tile-check-spares top-check-spares

# PLANTED FAULTS
# The three checks are run on the routed layouts of the build as their own base, clean and then with one fault each,
# because a new base has no metal-only release to run them on. Every clean run must pass, and every faulty run must
# fail and print its text. With METAL_BASE_DIGESTS given, the digest check reads that list in place of one written
# from the build, so a released base is shown equal to its committed digests.
METAL_FAULTS = build/metal_release/faults
METAL_FAULT_DIGESTS = $(if $(strip $(METAL_BASE_DIGESTS)),$(METAL_BASE_DIGESTS),$(METAL_FAULTS)/base.sha256)

# Usage: $(call metal_fault,NAME,COMMAND,TEXT)
define metal_fault
	{ $(2); } > $(METAL_FAULTS)/$(1).log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -qF -- "$(3)" $(METAL_FAULTS)/$(1).log; then \
	  echo "fault $(1): failed as planted (exit $$code)"; \
	else echo "METAL FAULTS FAIL: $(1) exit $$code, text not found, see $(METAL_FAULTS)/$(1).log"; exit 1; fi
endef

# Usage: $(call metal_clean,NAME,COMMAND)
define metal_clean
	{ $(2); } > $(METAL_FAULTS)/$(1).log 2>&1 \
	  && echo "clean $(1): passed" \
	  || { echo "METAL FAULTS FAIL: clean $(1) failed, see $(METAL_FAULTS)/$(1).log"; exit 1; }
endef

stale_text = FAULT spare_g1_2 is listed as used but

metal-release-faults:
	rm -rf $(METAL_FAULTS)
	mkdir -p $(METAL_FAULTS)
	$(if $(strip $(METAL_BASE_DIGESTS)),,python3 flow/checks/base_digests.py --build build \
	  --write $(METAL_FAULTS)/base.sha256)
	$(call metal_clean,base,python3 flow/checks/base_digests.py --build build --check $(METAL_FAULT_DIGESTS) \
	  --base "$(METAL_BASE_NAME)")
	awk -v OFS="  " 'NR == 3 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' \
	  $(METAL_FAULT_DIGESTS) > $(METAL_FAULTS)/base_changed.sha256
	! cmp -s $(METAL_FAULT_DIGESTS) $(METAL_FAULTS)/base_changed.sha256
	$(call metal_fault,base_changed,python3 flow/checks/base_digests.py --build build \
	  --check $(METAL_FAULTS)/base_changed.sha256 --base "$(METAL_BASE_NAME)",differs from the released base)
	python3 tests/faults/damage_gds.py move-cell build/xtc_tile/final.gds --out $(METAL_FAULTS)/xtc_tile_moved.gds
	python3 tests/faults/damage_gds.py add-rect --layer 80/0 --size 0.064 2.0 build/xtc_top/final.gds \
	  --out $(METAL_FAULTS)/xtc_top_m8.gds
	$(call metal_clean,masks_tile,$(MAKE) check-masks-tile MASK_DIR=$(METAL_FAULTS) \
	  MASK_TILE_BEFORE=build/xtc_tile/final.gds MASK_TILE_AFTER=build/xtc_tile/final.gds)
	$(call metal_fault,masks_tile_moved,$(MAKE) check-masks-tile MASK_DIR=$(METAL_FAULTS) \
	  MASK_TILE_BEFORE=build/xtc_tile/final.gds MASK_TILE_AFTER=$(METAL_FAULTS)/xtc_tile_moved.gds,FAULT base layer)
	$(call metal_fault,masks_top_m8,$(MAKE) check-masks-top MASK_DIR=$(METAL_FAULTS) \
	  MASK_TOP_BEFORE=build/xtc_top/final.gds MASK_TOP_AFTER=$(METAL_FAULTS)/xtc_top_m8.gds,FAULT held layer M8)
	printf 'instance\tuse\nspare_g1_2\tnot used by any fix\n' > $(METAL_FAULTS)/spares_used_stale.tsv
	$(call metal_fault,spares_tile_stale,$(MAKE) tile-check-spares SPARE_TILE_USED=$(METAL_FAULTS)/spares_used_stale.tsv,$(stale_text))
	$(call metal_fault,spares_top_stale,$(MAKE) top-check-spares SPARE_TOP_USED=$(METAL_FAULTS)/spares_used_stale.tsv,$(stale_text))
	@echo "METAL FAULTS PASS: base digests, tile and top masks and both used-spare lists fail on their faults"
