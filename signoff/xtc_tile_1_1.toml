include = ["signoff/xtc_tile.limits.toml", "signoff/xtc_tile_1_1_faults.toml"]
design = "designs/xtc_tile_1_1.json"

[files]
synth = "build/xtc_tile_1_1/synth.v"
def = "build/xtc_tile_1_1/final.def"
gds = "build/xtc_tile_1_1/final.gds"

# FROZEN
# Release 1.1 is an ECO on the routed 1.0 tile. Fill cells give way where the change's cells are placed.
[frozen]
start = "build/xtc_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change to the SKEW and PHASE restart is placed in free sites of the released tile"

# ECO SIZE
# Ceilings from the estimate in the release 1.1 ECO note.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 60

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xtc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# RESET
[[timing.port]]
name = ["rx_rst_n"]
modes = ["func"]
input_pct = [0, 75]

[[timing.port]]
name = ["rx_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DATA AND REGISTER PORTS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["rx_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]"]
reason = "no tile register has bit 14; the bus keeps the full 15-bit data field of a configuration word"
