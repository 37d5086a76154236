# FAULTS
# The layout faults damage a copy of the routed top's DEF. The checks' make targets named here have no file
# prerequisites, so none of them reaches back into the layout flow.

# FLOORPLAN
[[fault]]
name = "top_pin_wrong_edge"
build = "python3 tests/faults/damage_def.py pin-edge build/xtc_top/final.def --pin 'pt_out_data[0]' --edge west"
command = "make top-check-routed"
says = "pin pt_out_data[0] on the west edge"
needs = ["build/xtc_top/final.def"]

# PORT BUFFERS
[[fault]]
name = "top_port_buffer_load"
build = "python3 tests/faults/damage_def.py port-load build/xtc_top/final.def --port cfg_in_ready"
command = "make top-check-port-buffers"
says = "PORT BUFFER FAULT cfg_in_ready: port buffer"
needs = ["build/xtc_top/final.def"]

# SCAN CHAINS
[[fault]]
name = "top_chain_mixed_clock"
build = "python3 tests/faults/damage_def.py chain-mixed-clock build/xtc_top/final.def --port fab_clk"
command = "make top-check-routed"
says = "holds flops of 2 clocks: fab_clk, rx_clk"
needs = ["build/xtc_top/final.def"]

[[fault]]
name = "top_chain_over_limit"
build = "python3 tests/faults/damage_def.py chain-long build/xtc_top/final.def --chains 64 65"
command = "make top-check-routed"
says = "FAULT chain 64 holds 1468 flops, over 1000"
needs = ["build/xtc_top/final.def"]

# SPARE CELLS
[[fault]]
name = "top_spare_moved"
build = "python3 tests/faults/damage_def.py spare-move build/xtc_top/final.def --cell spare_g8_5"
command = "make top-check-spares"
says = "FAULT spare_g8_5 moved from"
needs = ["build/xtc_top/final.def", "build/xtc_top/place.def"]

[[fault]]
name = "top_spare_output_used"
build = "python3 tests/faults/damage_def.py spare-output build/xtc_top/final.def --cell spare_g4_10"
command = "make top-check-spares"
says = "FAULT spare_g4_10 Y drives net"
needs = ["build/xtc_top/final.def", "build/xtc_top/place.def"]

[[fault]]
name = "top_spare_clock_gated"
build = "python3 tests/faults/damage_def.py spare-gated build/xtc_top/final.def"
command = "make top-check-spares"
says = "FAULT spare_g0_16 CLK is gated by"
needs = ["build/xtc_top/final.def", "build/xtc_top/place.def"]

# CLOCK LEAVES
[[fault]]
name = "top_leaf_moved"
build = "python3 tests/faults/damage_def.py leaf-move build/xtc_top/final.def --cell clkbuf_leaf_0_fab_clk_west"
command = "make top-check-leaves"
says = "FAULT leaf clkbuf_leaf_0_fab_clk_west stands"
needs = ["build/xtc_top/final.def", "build/xtc_tile/views/xtc_tile.lef"]

# SCAN SHIFT
# The chains still trace, so only the flush simulation can see the flop that no longer shifts.
[[fault]]
name = "top_scan_enable_off"
build = "python3 tests/faults/damage_def.py scan-enable build/xtc_top/final.def --port rx_rst_n"
command = "make check-scan-top"
says = "SCAN FAIL: 1 of 67 chains did not shift their pattern through"
needs = ["build/xtc_top/final.def", "build/xtc_tile/final.def"]

# FOUR-STATE RESET
[[fault]]
name = "group_ctrl0_no_reset"
patch = "tests/faults/group_ctrl0_no_reset.patch"
command = "make check-reset4"
says = "dec_valid is 0001 after rx edge 34"

# VT MIX
[[fault]]
name = "top_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_top/final.def --share 0.22"
command = "make check-vtmix-top"
says = "VTMIX FAIL: SLVT 22.0%"
needs = ["build/xtc_top/final.def"]

# FLAT TIMING
# The copy holds no place.def, so the stale-layout test is turned off by name instead of skipping a missing file.
[[fault]]
name = "flat_rx_clk_cut"
patch = "tests/faults/rx_clk_period_cut.patch"
command = "make flat-timing FLAT_TILE_PLACED= FLAT_TOP_PLACED="
says = "FLAT FAIL: setup slack"
needs = ["build/xtc_tile/final.def", "build/xtc_top/final.def"]
release = true
