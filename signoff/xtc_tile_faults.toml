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

# SCAN SHIFT
[[fault]]
name = "tile_chain_skips_flop"
build = "python3 tests/faults/damage_def.py scan-skip build/xtc_tile/final.def"
command = "make check-scan-tile"
says = "scan flops are on no chain"
needs = ["build/xtc_tile/final.def"]

# VT MIX
[[fault]]
name = "tile_slvt_over_limit"
build = "python3 tests/faults/damage_def.py slvt build/xtc_tile/final.def --share 0.30"
command = "make check-vtmix-tile"
says = "VTMIX FAIL: SLVT 30.0%"
needs = ["build/xtc_tile/final.def"]
