# FAULTS
# The layout faults damage a copy of the routed top's DEF. The checks' make targets named here have no file
# prerequisites, so none of them reaches back into the layout flow.

# FLOORPLAN
[[fault]]
name = "top_pin_wrong_edge"
build = "python3 tests/faults/damage_def.py pin-edge build/xtc_top_2_1/final.def --pin 'pt_out_data[0]' --edge west"
command = "make top-check-routed-2.1"
says = "pin pt_out_data[0] on the west edge"
needs = ["build/xtc_top_2_1/final.def"]

# SCAN CHAINS
[[fault]]
name = "top_chain_mixed_clock"
build = "python3 tests/faults/damage_def.py chain-mixed-clock build/xtc_top_2_1/final.def --port fab_clk"
command = "make top-check-routed-2.1"
says = "holds flops of 2 clocks: fab_clk, rx_clk"
needs = ["build/xtc_top_2_1/final.def"]

[[fault]]
name = "top_chain_over_limit"
build = "python3 tests/faults/damage_def.py chain-long build/xtc_top_2_1/final.def --chains 64 65"
command = "make top-check-routed-2.1"
says = "FAULT chain 64 holds 1468 flops, over 1000"
needs = ["build/xtc_top_2_1/final.def"]

# SPARE CELLS
[[fault]]
name = "top_spare_moved"
build = "python3 tests/faults/damage_def.py spare-move build/xtc_top_2_1/final.def --cell spare_g8_5"
command = "make top-check-spares-2.1"
says = "FAULT spare_g8_5 moved from"
needs = ["build/xtc_top_2_1/final.def", "build/xtc_top/place.def"]

[[fault]]
name = "top_spare_output_used"
build = "python3 tests/faults/damage_def.py spare-output build/xtc_top_2_1/final.def --cell spare_g4_10"
command = "make top-check-spares-2.1"
says = "FAULT spare_g4_10 Y drives net"
needs = ["build/xtc_top_2_1/final.def", "build/xtc_top/place.def"]

[[fault]]
name = "top_spare_clock_gated"
build = "python3 tests/faults/damage_def.py spare-gated build/xtc_top_2_1/final.def"
command = "make top-check-spares-2.1"
says = "FAULT spare_g0_16 CLK is gated by"
needs = ["build/xtc_top_2_1/final.def", "build/xtc_top/place.def"]

# SCAN SHIFT
# The chains still trace, so only the flush simulation can see the flop that no longer shifts.
[[fault]]
name = "top_scan_enable_off"
build = "python3 tests/faults/damage_def.py scan-enable build/xtc_top_2_1/final.def --port rx_rst_n"
command = "make check-scan-top-2.1"
says = "SCAN FAIL: 1 of 67 chains did not shift their pattern through"
needs = ["build/xtc_top_2_1/final.def", "build/xtc_tile_2_1/final.def"]

# FOUR-STATE RESET
[[fault]]
name = "group_ctrl0_no_reset"
patch = "tests/faults/group_ctrl0_no_reset_2_1.patch"
command = "make check-reset4-2.1"
says = "unknown or wrong control output samples"

# VT MIX
[[fault]]
name = "top_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_top_2_1/final.def --share 0.30"
command = "make check-vtmix-top-2.1"
says = "VTMIX FAIL: SLVT 30.0%"
needs = ["build/xtc_top_2_1/final.def"]

# FLAT TIMING
# The copy holds no place.def, so the stale-layout test is turned off by name instead of skipping a missing file.
[[fault]]
name = "flat_rx_clk_cut"
patch = "tests/faults/rx_clk_period_cut.patch"
command = "make flat-timing-2.1 FLAT_TILE_PLACED= FLAT_TOP_PLACED="
says = "FLAT FAIL: setup slack"
needs = ["build/xtc_tile_2_1/final.def", "build/xtc_top_2_1/final.def"]
release = true

# SPARES USED BY 2.1
# A used list that names a spare the fix left tied is stale.
[[fault]]
name = "top_spare_list_stale"
build = "printf 'spare_g5_2\\tnot used by the fix\\n' >> flow/xtc_top/spares_2_1.tsv"
command = "make top-check-spares-2.1"
says = "FAULT spare_g5_2 is listed as used but"
needs = ["build/xtc_top_2_1/final.def", "build/xtc_top/place.def", "build/xtc_tile_2_1/views/xtc_tile.lef"]

# MASKS
# An M8 rectangle in the 2.1 GDS changes a layer that the top holds.
[[fault]]
name = "top_mask_held_layer"
build = "python3 tests/faults/damage_gds.py add-rect build/xtc_top_2_1/final.gds --layer 80/0 --size 0.064 2.0"
command = "make check-masks-top"
says = "FAULT held layer M8 changed"
needs = ["build/xtc_top/final.gds", "build/xtc_top_2_1/final.gds"]
