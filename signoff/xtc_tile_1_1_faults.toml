# FAULTS
# The release 1.0 faults, planted in the 1.1 tile. Each damages a copy of the ECO'd tile's DEF. The slice plan is
# the 1.0 tile's, which the ECO keeps.

# SLICE PLAN
[[fault]]
name = "slice_flop_off_site"
build = "python3 tests/faults/damage_def.py slice-site build/xtc_tile_1_1/final.def --sites build/xtc_tile/slice_sites.tsv"
command = "python3 flow/checks/slice_check.py --def build/xtc_tile_1_1/final.def --sites build/xtc_tile/slice_sites.tsv"
says = ", planned ("
needs = ["build/xtc_tile_1_1/final.def", "build/xtc_tile/slice_sites.tsv"]

# FLOORPLAN
[[fault]]
name = "tile_pin_wrong_edge"
build = "python3 tests/faults/damage_def.py pin-edge build/xtc_tile_1_1/final.def --pin 'xchg_e_o[0]' --edge west"
command = "python3 flow/checks/floorplan_check.py --def build/xtc_tile_1_1/final.def --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --scan"
says = "pin xchg_e_o[0] on the west edge"
needs = ["build/xtc_tile_1_1/final.def"]

# SCAN SHIFT
[[fault]]
name = "tile_chain_skips_flop"
build = "python3 tests/faults/damage_def.py scan-skip build/xtc_tile_1_1/final.def"
command = "make check-scan-tile CHECK_TILE_LAYOUT=build/xtc_tile_1_1/final.def"
says = "scan flops are on no chain"
needs = ["build/xtc_tile_1_1/final.def"]

# VT MIX
[[fault]]
name = "tile_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_tile_1_1/final.def --share 0.30"
command = "make check-vtmix-tile CHECK_TILE_LAYOUT=build/xtc_tile_1_1/final.def"
says = "VTMIX FAIL: SLVT 30.0%"
needs = ["build/xtc_tile_1_1/final.def"]
