include = ["signoff/xtc_tile.limits.toml", "signoff/xtc_tile_faults.toml"]
design = "designs/xtc_tile.json"

[files]
synth = "build/xtc_tile/synth.v"
def = "build/xtc_tile/final.def"
gds = "build/xtc_tile/final.gds"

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

# PORT BUDGETS
# In func mode each group of pins has the constant budget of the tile's SDC: what the top takes outside, derived
# once in the 3.0-1250 trial from flat timing of both routed levels (Maratea-XTC physical plan, "Pin budgets of
# the 3.0-1250 speed grade"). In shift mode every port keeps 2 ns.
[[timing.port]]
name = ["adc_sample[*]"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["tx_symbol[*]"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["xchg_i[*]"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["xchg_e_o[*]"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["xchg_w_o[*]"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.605]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr[*]", "reg_wdata[*]"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["reg_rvalid", "reg_rdata[*]"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["rx_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["grp_en"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_en", "scan_in[*]"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out[*]"]
modes = ["func"]
output_ns = [0.0, 0.655]

[[timing.port]]
name = ["rx_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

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

# RELEASE 3.0-1250 GOALS
# The speed grade's goals (Maratea-XTC architecture, "Release 3.0-1250: the 1.25 GHz speed grade"). The period is
# the grade's 800 ps; the locked limits keep 889 ps as the longest period allowed. Setup and hold keep at least
# 5 ps at SS and FF. Clock slew keeps release 3.0's goal of 28 ps. Power is release 3.0's 14.23 mW
# (tile_3_0_release_1) scaled by 889/800 for the faster clock, plus 2.5%.
[limits]
clock_slew_ps = 28

[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 16.2

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
