# FAULTS
# The release 1.0 faults, planted in the 1.1 top. The layout faults damage a copy of the top's DEF, and the reset
# and flat timing faults patch the 1.0 sources, which the 1.1 copy is made from.

# FLOORPLAN
[[fault]]
name = "top_pin_wrong_edge"
build = "python3 tests/faults/damage_def.py pin-edge build/xtc_top_1_1/final.def --pin 'pt_out_data[0]' --edge west"
command = "make top-check-routed TOP_CHECK_DIR=build/xtc_top_1_1 TOP_TILE_VIEWS=build/xtc_tile_1_1/views"
says = "pin pt_out_data[0] on the west edge"
needs = ["build/xtc_top_1_1/final.def", "build/xtc_tile_1_1/views/xtc_tile.lef"]

# SCAN SHIFT
# The chains still trace, so only the flush simulation can see the flop that no longer shifts.
[[fault]]
name = "top_scan_enable_off"
build = "python3 tests/faults/damage_def.py scan-enable build/xtc_top_1_1/final.def --port rx_rst_n"
command = "make check-scan-top CHECK_TOP_LAYOUT=build/xtc_top_1_1/final.def CHECK_TILE_LAYOUT=build/xtc_tile_1_1/final.def"
says = "SCAN FAIL: 1 of 6 chains did not shift their pattern through"
needs = ["build/xtc_top_1_1/final.def", "build/xtc_tile_1_1/final.def"]

# FOUR-STATE RESET
[[fault]]
name = "group_ctrl0_no_reset"
patch = "tests/faults/group_ctrl0_no_reset.patch"
command = "make check-reset4-1.1"
says = "dec_valid is 0001 after rx edge 34"

# VT MIX
[[fault]]
name = "top_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_top_1_1/final.def --share 0.30"
command = "make check-vtmix-top CHECK_TOP_LAYOUT=build/xtc_top_1_1/final.def"
says = "VTMIX FAIL: SLVT 30.0%"
needs = ["build/xtc_top_1_1/final.def"]

# FLAT TIMING
# The copy holds no place.def, so the stale-layout test is turned off by name instead of skipping a missing file.
[[fault]]
name = "flat_rx_clk_cut"
patch = "tests/faults/rx_clk_period_cut.patch"
command = "make flat-timing-1.1 FLAT_TILE_PLACED= FLAT_TOP_PLACED="
says = "FLAT FAIL: setup slack"
needs = ["build/xtc_tile_1_1/final.def", "build/xtc_top_1_1/final.def", "build/xtc_tile_1_1/views/xtc_tile.lef", "build/xtc_tile_1_1/views/xtc_tile_ss.lib", "build/xtc_tile_1_1/views/xtc_tile_ff.lib"]
release = true
