kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# COMPUTE CLOCK
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# OUTLINE
# The frozen netlist's cells at 58% utilization in a 44 um wide die (44.000 x 123.660 um).
[[goal]]
figure = "die_area_um2"
max = 5442
