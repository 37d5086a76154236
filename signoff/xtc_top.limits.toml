kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# FABRIC CLOCK
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ADC INPUTS
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# TRANSMIT SYMBOLS
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# DECISIONS
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# CONFIGURATION
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# PASS-THROUGH
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_rx_bits_per_cycle"
min = 48

[[goal]]
figure = "bench_rx_latency_cycles"
max = 12

[[goal]]
figure = "bench_pt_latency_cycles"
min = 2
max = 2

# OUTLINE
# Four rows of four tiles with 10 um channels and edge bands (226.368 x 544.590 um).
[[goal]]
figure = "die_area_um2"
max = 123280
