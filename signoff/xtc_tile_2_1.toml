include = ["signoff/xtc_tile.limits.toml", "signoff/xtc_tile_2_1_faults.toml"]
design = "designs/xtc_tile_2_1.json"

[files]
synth = "build/xtc_tile_2_1/synth.v"
def = "build/xtc_tile_2_1/final.def"
gds = "build/xtc_tile_2_1/final.gds"

# FROZEN
# Release 2.1 is a metal-only fix on the routed 2.0 tile, made of the register group's spare gates. M1 is not
# held, because every new via onto a spare's M1 pin has an M1 enclosure.
[frozen]
start = "build/xtc_tile/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the STATUS register is wired from spare gates in metal only, on the released 2.0 base"

# ECO SIZE
# Seven spare gates with their inputs, the two read data bits and the group's tie net: 16 nets in the ECO script's
# own count, with some room for the router.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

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
