SIM_DIR = build/sim
BENCH_TESTS = workload model reset_rx reset_fab reset_both config backpressure group extremes
SEED ?= 1

.PHONY: bench $(addprefix bench-,$(BENCH_TESTS))

bench: $(addprefix bench-,$(BENCH_TESTS))

# A run passes only when the simulator exits cleanly and the testbench's last word is BENCH PASS.
$(addprefix bench-,$(BENCH_TESTS)): bench-%:
	mkdir -p $(SIM_DIR)
	poppy sim -f tb/xtc_tb.f --top xtc_tb --seed $(SEED) --threads 1 +test=$* > $(SIM_DIR)/$*.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/$*.log; exit 1; }
	grep -v "^FIGURE " $(SIM_DIR)/$*.log | grep -v "^\s*$$" | tail -1 | grep -qx "BENCH PASS" \
		|| { tail -20 $(SIM_DIR)/$*.log; exit 1; }
	grep -h "^FIGURE " $(SIM_DIR)/$*.log || true
