# FAULTS
# Each damages a copy of the routed tile's DEF. The copy holds no layout databases, so the tile's check targets
# would start the layout flow to remake them, and the check scripts are called directly.

# SLICE PLAN
[[fault]]
name = "slice_flop_off_site"
build = "python3 tests/faults/damage_def.py slice-site build/xtc_tile/final.def --sites build/xtc_tile/slice_sites.tsv"
command = "python3 flow/checks/slice_check.py --def build/xtc_tile/final.def --sites build/xtc_tile/slice_sites.tsv"
says = ", planned ("
needs = ["build/xtc_tile/final.def"]

# FLOORPLAN
[[fault]]
name = "tile_pin_wrong_edge"
build = "python3 tests/faults/damage_def.py pin-edge build/xtc_tile/final.def --pin 'xchg_e_o[0]' --edge west"
command = "python3 flow/checks/floorplan_check.py --def build/xtc_tile/final.def --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --scan"
says = "pin xchg_e_o[0] on the west edge"
needs = ["build/xtc_tile/final.def"]

# SCAN CHAINS
[[fault]]
name = "tile_chain_mixed_clock"
build = "python3 tests/faults/damage_def.py chain-mixed-clock build/xtc_tile/final.def --port rx_rst_n"
command = "python3 flow/checks/floorplan_check.py --def build/xtc_tile/final.def --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --scan"
says = "holds flops of 2 clocks"
needs = ["build/xtc_tile/final.def"]

[[fault]]
name = "tile_chain_over_limit"
build = "python3 tests/faults/damage_def.py chain-long build/xtc_tile/final.def --chains 0 1"
command = "python3 flow/checks/floorplan_check.py --def build/xtc_tile/final.def --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --scan"
says = "chain 0 holds 1750 flops, over 1000"
needs = ["build/xtc_tile/final.def"]

# SPARE CELLS
# The spare check's targets have no file prerequisites, so they are called through make.
[[fault]]
name = "tile_spare_moved"
build = "python3 tests/faults/damage_def.py spare-move build/xtc_tile/final.def --cell spare_g5_3"
command = "make tile-check-spares"
says = "FAULT spare_g5_3 moved from"
needs = ["build/xtc_tile/final.def", "build/xtc_tile/place.def"]

[[fault]]
name = "tile_spare_not_fixed"
build = "python3 tests/faults/damage_def.py spare-move build/xtc_tile/place.def --cell spare_g3_16 --placed"
command = "make tile-check-spares-placed"
says = "FAULT spare_g3_16 is PLACED, not FIXED"
needs = ["build/xtc_tile/place.def"]

[[fault]]
name = "tile_spare_output_used"
build = "python3 tests/faults/damage_def.py spare-output build/xtc_tile/final.def --cell spare_g2_4"
command = "make tile-check-spares"
says = "FAULT spare_g2_4 Y drives net"
needs = ["build/xtc_tile/final.def", "build/xtc_tile/place.def"]

[[fault]]
name = "tile_spare_clock_gated"
build = "python3 tests/faults/damage_def.py spare-gated build/xtc_tile/final.def"
command = "make tile-check-spares"
says = "FAULT spare_g0_16 CLK is gated by"
needs = ["build/xtc_tile/final.def", "build/xtc_tile/place.def"]

# CLOCK LEAVES
# The leaf check's target has no file prerequisites either. The tile is 44 um wide, so the leaf moves 15 um. The
# leaf is the first of the gated trees' first leaves (clkbuf_leaf_0__ and the gate's net), whose names follow the
# netlist's.
[[fault]]
name = "tile_leaf_moved"
build = "python3 tests/faults/damage_def.py leaf-move build/xtc_tile/final.def --cell 'clkbuf_leaf_0__\\d+_' --distance 15"
command = "make tile-check-leaves"
says = "FAULT leaf clkbuf_leaf_0__"
needs = ["build/xtc_tile/final.def"]

# SCAN SHIFT
[[fault]]
name = "tile_chain_skips_flop"
build = "python3 tests/faults/damage_def.py scan-skip build/xtc_tile/final.def"
command = "make check-scan-tile"
says = "scan flops are on no chain"
needs = ["build/xtc_tile/final.def"]

# PORT BUFFERS
[[fault]]
name = "tile_port_buffer_load"
build = "python3 tests/faults/damage_def.py port-load build/xtc_tile/final.def --port eq_valid"
command = "make tile-check-port-buffers"
says = "PORT BUFFER FAULT eq_valid: port buffer"
needs = ["build/xtc_tile/final.def"]

# VT MIX
[[fault]]
name = "tile_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_tile/final.def --share 0.22"
command = "make check-vtmix-tile"
says = "VTMIX FAIL: SLVT 22.0%"
needs = ["build/xtc_tile/final.def"]
