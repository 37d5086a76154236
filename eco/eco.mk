# RELEASE 2.1
# The 2.0 RTL, model, bench and documents stay as they are. The changes of 2.1 are patches in eco/2.1, applied to
# a copy of the sources under the build folder, which the 2.1 design files, tests and synthesis read.
RELEASE_2_1 = build/release_2_1
RELEASE_2_1_SOURCE = $(RELEASE_2_1)/src
RELEASE_2_1_PATCHES = $(sort $(wildcard eco/2.1/*.patch))
RELEASE_2_1_COPIED = rtl tb model tests/model tests/cases tests/reset4 tests/gen_cases.py doc/spec.rst doc/interface.rst \
  doc/model.rst
RELEASE_2_1_COPIED_FILES = $(shell find $(RELEASE_2_1_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
  -not -path '*/.pytest_cache/*' 2>/dev/null)

.PHONY: eco-source

eco-source: $(RELEASE_2_1_SOURCE)/applied.txt

# Every patch must apply with no fuzz and no offset, so that a patch written against other sources fails here.
# The stamp lies beside the copy, which the recipe removes.
$(RELEASE_2_1_SOURCE)/applied.txt: \
    $(call content_stamp,$(RELEASE_2_1)/source,$(RELEASE_2_1_COPIED_FILES) $(RELEASE_2_1_PATCHES),RELEASE_2_1_COPIED)
	rm -rf $(RELEASE_2_1_SOURCE)
	mkdir -p $(RELEASE_2_1_SOURCE)
	cp -r --parents $(RELEASE_2_1_COPIED) $(RELEASE_2_1_SOURCE)
	find $(RELEASE_2_1_SOURCE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	rm -f $@.new
	for patch in $(RELEASE_2_1_PATCHES); do \
	  log=$(RELEASE_2_1_SOURCE)/$$(basename $$patch .patch).log; \
	  patch -p1 -d $(RELEASE_2_1_SOURCE) --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    && ! grep -qi "offset\|fuzz" $$log \
	    || { echo "ECO FAIL: $$patch does not apply cleanly"; cat $$log; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@

$(RELEASE_2_1_SOURCE)/%: $(RELEASE_2_1_SOURCE)/applied.txt ;

# BENCH AND DESIGN
# The 2.1 runs and the 2.0 runs on the patched sources, at both levels.
DESIGN_2_1_THREADS ?= 3

.PHONY: design-tile-2.1 design-top-2.1 function-tile-2.1 function-top-2.1

design-tile-2.1: eco-source
	signoff run signoff/xtc_tile_2_1.toml --only lock,design,bench --out build/signoff/tile_2_1_design -j $(DESIGN_2_1_THREADS)

design-top-2.1: eco-source
	signoff run signoff/xtc_top_2_1.toml --only lock,design,bench --out build/signoff/top_2_1_design -j $(DESIGN_2_1_THREADS)

# Coverage and mutants too, for a change to the patches. CI runs only the benches.
function-tile-2.1: eco-source
	signoff run signoff/xtc_tile_2_1.toml --only $(FUNCTION_CHECKS) --out build/signoff/tile_2_1_function -j $(THREADS)

function-top-2.1: eco-source
	signoff run signoff/xtc_top_2_1.toml --only $(FUNCTION_CHECKS) --out build/signoff/top_2_1_function -j $(THREADS)

# MODEL TESTS
.PHONY: model-test-2.1
model-test-2.1: eco-source
	cd $(RELEASE_2_1_SOURCE)/tests/model && python3 -m pytest -q -p no:cacheprovider

# BENCH ON THE 2.0 RTL
# The 2.1 bench against the unpatched 2.0 RTL, whose status run must fail. The design file is the 2.1 one with
# the RTL taken from the sources. The failing runs' lines are kept in fails.txt.
RELEASE_2_1_ON_2_0 = $(RELEASE_2_1)/on_2_0

.PHONY: bench-2.1-on-2.0
bench-2.1-on-2.0: eco-source
	mkdir -p $(RELEASE_2_1_ON_2_0)
	sed 's|"$(RELEASE_2_1_SOURCE)/rtl/|"rtl/|' designs/xtc_tile_2_1.json > $(RELEASE_2_1_ON_2_0)/xtc_tile.json
	sed 's|designs/xtc_tile_2_1.json|$(RELEASE_2_1_ON_2_0)/xtc_tile.json|' signoff/xtc_tile_2_1.toml \
	  > $(RELEASE_2_1_ON_2_0)/xtc_tile.toml
	signoff run $(RELEASE_2_1_ON_2_0)/xtc_tile.toml --only design,bench --out build/signoff/tile_2_1_on_2_0 \
	  -j $(DESIGN_2_1_THREADS) > $(RELEASE_2_1_ON_2_0)/signoff.log 2>&1 || true
	grep -H "^MISMATCH\|^BENCH FAIL\|^BENCH ERROR" build/signoff/tile_2_1_on_2_0/bench/run.test=*.log \
	  > $(RELEASE_2_1_ON_2_0)/fails.txt || true
	grep "fail run/test=" $(RELEASE_2_1_ON_2_0)/signoff.log || true
	grep -q "fail run/test=status:" $(RELEASE_2_1_ON_2_0)/signoff.log \
	  || { echo "the status run did not fail on the 2.0 RTL"; tail -5 $(RELEASE_2_1_ON_2_0)/signoff.log; exit 1; }

# SYNTHESIS
include tools/release_2_1.mk
