include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top_faults.toml"]
design = "designs/xtc_top.json"

[files]
synth = "build/xtc_top/synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"

# TILE
[[macro]]
name = "xtc_tile"
lef = "build/xtc_tile/views/xtc_tile.lef"
gds = "build/xtc_tile/final.gds"
report = "build/signoff/xtc_tile/report.json"
lib = { slow = "build/xtc_tile/views/xtc_tile_ss.lib", typical = "build/xtc_tile/views/xtc_tile_tt.lib", fast = "build/xtc_tile/views/xtc_tile_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# RESETS
[[timing.port]]
name = ["rx_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["rx_clk", "fab_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# SUPPLY BUMPS
# VDD bumps stand on a 50 um grid centred on the die, 5 across and 11 up, and VSS bumps half a pitch off in both
# directions, 4 across and 10 up. A bump's 16 um pad covers the four inner straps of the M9 bundle under it and
# feeds each at three points 6 um apart.
[power]
sources.VDD = [
    ["M9", 7.184, 16.295], ["M9", 7.184, 22.295], ["M9", 7.184, 28.295],
    ["M9", 11.184, 16.295], ["M9", 11.184, 22.295], ["M9", 11.184, 28.295],
    ["M9", 15.184, 16.295], ["M9", 15.184, 22.295], ["M9", 15.184, 28.295],
    ["M9", 19.184, 16.295], ["M9", 19.184, 22.295], ["M9", 19.184, 28.295],
    ["M9", 57.184, 16.295], ["M9", 57.184, 22.295], ["M9", 57.184, 28.295],
    ["M9", 61.184, 16.295], ["M9", 61.184, 22.295], ["M9", 61.184, 28.295],
    ["M9", 65.184, 16.295], ["M9", 65.184, 22.295], ["M9", 65.184, 28.295],
    ["M9", 69.184, 16.295], ["M9", 69.184, 22.295], ["M9", 69.184, 28.295],
    ["M9", 107.184, 16.295], ["M9", 107.184, 22.295], ["M9", 107.184, 28.295],
    ["M9", 111.184, 16.295], ["M9", 111.184, 22.295], ["M9", 111.184, 28.295],
    ["M9", 115.184, 16.295], ["M9", 115.184, 22.295], ["M9", 115.184, 28.295],
    ["M9", 119.184, 16.295], ["M9", 119.184, 22.295], ["M9", 119.184, 28.295],
    ["M9", 157.184, 16.295], ["M9", 157.184, 22.295], ["M9", 157.184, 28.295],
    ["M9", 161.184, 16.295], ["M9", 161.184, 22.295], ["M9", 161.184, 28.295],
    ["M9", 165.184, 16.295], ["M9", 165.184, 22.295], ["M9", 165.184, 28.295],
    ["M9", 169.184, 16.295], ["M9", 169.184, 22.295], ["M9", 169.184, 28.295],
    ["M9", 207.184, 16.295], ["M9", 207.184, 22.295], ["M9", 207.184, 28.295],
    ["M9", 211.184, 16.295], ["M9", 211.184, 22.295], ["M9", 211.184, 28.295],
    ["M9", 215.184, 16.295], ["M9", 215.184, 22.295], ["M9", 215.184, 28.295],
    ["M9", 219.184, 16.295], ["M9", 219.184, 22.295], ["M9", 219.184, 28.295],
    ["M9", 7.184, 66.295], ["M9", 7.184, 72.295], ["M9", 7.184, 78.295],
    ["M9", 11.184, 66.295], ["M9", 11.184, 72.295], ["M9", 11.184, 78.295],
    ["M9", 15.184, 66.295], ["M9", 15.184, 72.295], ["M9", 15.184, 78.295],
    ["M9", 19.184, 66.295], ["M9", 19.184, 72.295], ["M9", 19.184, 78.295],
    ["M9", 57.184, 66.295], ["M9", 57.184, 72.295], ["M9", 57.184, 78.295],
    ["M9", 61.184, 66.295], ["M9", 61.184, 72.295], ["M9", 61.184, 78.295],
    ["M9", 65.184, 66.295], ["M9", 65.184, 72.295], ["M9", 65.184, 78.295],
    ["M9", 69.184, 66.295], ["M9", 69.184, 72.295], ["M9", 69.184, 78.295],
    ["M9", 107.184, 66.295], ["M9", 107.184, 72.295], ["M9", 107.184, 78.295],
    ["M9", 111.184, 66.295], ["M9", 111.184, 72.295], ["M9", 111.184, 78.295],
    ["M9", 115.184, 66.295], ["M9", 115.184, 72.295], ["M9", 115.184, 78.295],
    ["M9", 119.184, 66.295], ["M9", 119.184, 72.295], ["M9", 119.184, 78.295],
    ["M9", 157.184, 66.295], ["M9", 157.184, 72.295], ["M9", 157.184, 78.295],
    ["M9", 161.184, 66.295], ["M9", 161.184, 72.295], ["M9", 161.184, 78.295],
    ["M9", 165.184, 66.295], ["M9", 165.184, 72.295], ["M9", 165.184, 78.295],
    ["M9", 169.184, 66.295], ["M9", 169.184, 72.295], ["M9", 169.184, 78.295],
    ["M9", 207.184, 66.295], ["M9", 207.184, 72.295], ["M9", 207.184, 78.295],
    ["M9", 211.184, 66.295], ["M9", 211.184, 72.295], ["M9", 211.184, 78.295],
    ["M9", 215.184, 66.295], ["M9", 215.184, 72.295], ["M9", 215.184, 78.295],
    ["M9", 219.184, 66.295], ["M9", 219.184, 72.295], ["M9", 219.184, 78.295],
    ["M9", 7.184, 116.295], ["M9", 7.184, 122.295], ["M9", 7.184, 128.295],
    ["M9", 11.184, 116.295], ["M9", 11.184, 122.295], ["M9", 11.184, 128.295],
    ["M9", 15.184, 116.295], ["M9", 15.184, 122.295], ["M9", 15.184, 128.295],
    ["M9", 19.184, 116.295], ["M9", 19.184, 122.295], ["M9", 19.184, 128.295],
    ["M9", 57.184, 116.295], ["M9", 57.184, 122.295], ["M9", 57.184, 128.295],
    ["M9", 61.184, 116.295], ["M9", 61.184, 122.295], ["M9", 61.184, 128.295],
    ["M9", 65.184, 116.295], ["M9", 65.184, 122.295], ["M9", 65.184, 128.295],
    ["M9", 69.184, 116.295], ["M9", 69.184, 122.295], ["M9", 69.184, 128.295],
    ["M9", 107.184, 116.295], ["M9", 107.184, 122.295], ["M9", 107.184, 128.295],
    ["M9", 111.184, 116.295], ["M9", 111.184, 122.295], ["M9", 111.184, 128.295],
    ["M9", 115.184, 116.295], ["M9", 115.184, 122.295], ["M9", 115.184, 128.295],
    ["M9", 119.184, 116.295], ["M9", 119.184, 122.295], ["M9", 119.184, 128.295],
    ["M9", 157.184, 116.295], ["M9", 157.184, 122.295], ["M9", 157.184, 128.295],
    ["M9", 161.184, 116.295], ["M9", 161.184, 122.295], ["M9", 161.184, 128.295],
    ["M9", 165.184, 116.295], ["M9", 165.184, 122.295], ["M9", 165.184, 128.295],
    ["M9", 169.184, 116.295], ["M9", 169.184, 122.295], ["M9", 169.184, 128.295],
    ["M9", 207.184, 116.295], ["M9", 207.184, 122.295], ["M9", 207.184, 128.295],
    ["M9", 211.184, 116.295], ["M9", 211.184, 122.295], ["M9", 211.184, 128.295],
    ["M9", 215.184, 116.295], ["M9", 215.184, 122.295], ["M9", 215.184, 128.295],
    ["M9", 219.184, 116.295], ["M9", 219.184, 122.295], ["M9", 219.184, 128.295],
    ["M9", 7.184, 166.295], ["M9", 7.184, 172.295], ["M9", 7.184, 178.295],
    ["M9", 11.184, 166.295], ["M9", 11.184, 172.295], ["M9", 11.184, 178.295],
    ["M9", 15.184, 166.295], ["M9", 15.184, 172.295], ["M9", 15.184, 178.295],
    ["M9", 19.184, 166.295], ["M9", 19.184, 172.295], ["M9", 19.184, 178.295],
    ["M9", 57.184, 166.295], ["M9", 57.184, 172.295], ["M9", 57.184, 178.295],
    ["M9", 61.184, 166.295], ["M9", 61.184, 172.295], ["M9", 61.184, 178.295],
    ["M9", 65.184, 166.295], ["M9", 65.184, 172.295], ["M9", 65.184, 178.295],
    ["M9", 69.184, 166.295], ["M9", 69.184, 172.295], ["M9", 69.184, 178.295],
    ["M9", 107.184, 166.295], ["M9", 107.184, 172.295], ["M9", 107.184, 178.295],
    ["M9", 111.184, 166.295], ["M9", 111.184, 172.295], ["M9", 111.184, 178.295],
    ["M9", 115.184, 166.295], ["M9", 115.184, 172.295], ["M9", 115.184, 178.295],
    ["M9", 119.184, 166.295], ["M9", 119.184, 172.295], ["M9", 119.184, 178.295],
    ["M9", 157.184, 166.295], ["M9", 157.184, 172.295], ["M9", 157.184, 178.295],
    ["M9", 161.184, 166.295], ["M9", 161.184, 172.295], ["M9", 161.184, 178.295],
    ["M9", 165.184, 166.295], ["M9", 165.184, 172.295], ["M9", 165.184, 178.295],
    ["M9", 169.184, 166.295], ["M9", 169.184, 172.295], ["M9", 169.184, 178.295],
    ["M9", 207.184, 166.295], ["M9", 207.184, 172.295], ["M9", 207.184, 178.295],
    ["M9", 211.184, 166.295], ["M9", 211.184, 172.295], ["M9", 211.184, 178.295],
    ["M9", 215.184, 166.295], ["M9", 215.184, 172.295], ["M9", 215.184, 178.295],
    ["M9", 219.184, 166.295], ["M9", 219.184, 172.295], ["M9", 219.184, 178.295],
    ["M9", 7.184, 216.295], ["M9", 7.184, 222.295], ["M9", 7.184, 228.295],
    ["M9", 11.184, 216.295], ["M9", 11.184, 222.295], ["M9", 11.184, 228.295],
    ["M9", 15.184, 216.295], ["M9", 15.184, 222.295], ["M9", 15.184, 228.295],
    ["M9", 19.184, 216.295], ["M9", 19.184, 222.295], ["M9", 19.184, 228.295],
    ["M9", 57.184, 216.295], ["M9", 57.184, 222.295], ["M9", 57.184, 228.295],
    ["M9", 61.184, 216.295], ["M9", 61.184, 222.295], ["M9", 61.184, 228.295],
    ["M9", 65.184, 216.295], ["M9", 65.184, 222.295], ["M9", 65.184, 228.295],
    ["M9", 69.184, 216.295], ["M9", 69.184, 222.295], ["M9", 69.184, 228.295],
    ["M9", 107.184, 216.295], ["M9", 107.184, 222.295], ["M9", 107.184, 228.295],
    ["M9", 111.184, 216.295], ["M9", 111.184, 222.295], ["M9", 111.184, 228.295],
    ["M9", 115.184, 216.295], ["M9", 115.184, 222.295], ["M9", 115.184, 228.295],
    ["M9", 119.184, 216.295], ["M9", 119.184, 222.295], ["M9", 119.184, 228.295],
    ["M9", 157.184, 216.295], ["M9", 157.184, 222.295], ["M9", 157.184, 228.295],
    ["M9", 161.184, 216.295], ["M9", 161.184, 222.295], ["M9", 161.184, 228.295],
    ["M9", 165.184, 216.295], ["M9", 165.184, 222.295], ["M9", 165.184, 228.295],
    ["M9", 169.184, 216.295], ["M9", 169.184, 222.295], ["M9", 169.184, 228.295],
    ["M9", 207.184, 216.295], ["M9", 207.184, 222.295], ["M9", 207.184, 228.295],
    ["M9", 211.184, 216.295], ["M9", 211.184, 222.295], ["M9", 211.184, 228.295],
    ["M9", 215.184, 216.295], ["M9", 215.184, 222.295], ["M9", 215.184, 228.295],
    ["M9", 219.184, 216.295], ["M9", 219.184, 222.295], ["M9", 219.184, 228.295],
    ["M9", 7.184, 266.295], ["M9", 7.184, 272.295], ["M9", 7.184, 278.295],
    ["M9", 11.184, 266.295], ["M9", 11.184, 272.295], ["M9", 11.184, 278.295],
    ["M9", 15.184, 266.295], ["M9", 15.184, 272.295], ["M9", 15.184, 278.295],
    ["M9", 19.184, 266.295], ["M9", 19.184, 272.295], ["M9", 19.184, 278.295],
    ["M9", 57.184, 266.295], ["M9", 57.184, 272.295], ["M9", 57.184, 278.295],
    ["M9", 61.184, 266.295], ["M9", 61.184, 272.295], ["M9", 61.184, 278.295],
    ["M9", 65.184, 266.295], ["M9", 65.184, 272.295], ["M9", 65.184, 278.295],
    ["M9", 69.184, 266.295], ["M9", 69.184, 272.295], ["M9", 69.184, 278.295],
    ["M9", 107.184, 266.295], ["M9", 107.184, 272.295], ["M9", 107.184, 278.295],
    ["M9", 111.184, 266.295], ["M9", 111.184, 272.295], ["M9", 111.184, 278.295],
    ["M9", 115.184, 266.295], ["M9", 115.184, 272.295], ["M9", 115.184, 278.295],
    ["M9", 119.184, 266.295], ["M9", 119.184, 272.295], ["M9", 119.184, 278.295],
    ["M9", 157.184, 266.295], ["M9", 157.184, 272.295], ["M9", 157.184, 278.295],
    ["M9", 161.184, 266.295], ["M9", 161.184, 272.295], ["M9", 161.184, 278.295],
    ["M9", 165.184, 266.295], ["M9", 165.184, 272.295], ["M9", 165.184, 278.295],
    ["M9", 169.184, 266.295], ["M9", 169.184, 272.295], ["M9", 169.184, 278.295],
    ["M9", 207.184, 266.295], ["M9", 207.184, 272.295], ["M9", 207.184, 278.295],
    ["M9", 211.184, 266.295], ["M9", 211.184, 272.295], ["M9", 211.184, 278.295],
    ["M9", 215.184, 266.295], ["M9", 215.184, 272.295], ["M9", 215.184, 278.295],
    ["M9", 219.184, 266.295], ["M9", 219.184, 272.295], ["M9", 219.184, 278.295],
    ["M9", 7.184, 316.295], ["M9", 7.184, 322.295], ["M9", 7.184, 328.295],
    ["M9", 11.184, 316.295], ["M9", 11.184, 322.295], ["M9", 11.184, 328.295],
    ["M9", 15.184, 316.295], ["M9", 15.184, 322.295], ["M9", 15.184, 328.295],
    ["M9", 19.184, 316.295], ["M9", 19.184, 322.295], ["M9", 19.184, 328.295],
    ["M9", 57.184, 316.295], ["M9", 57.184, 322.295], ["M9", 57.184, 328.295],
    ["M9", 61.184, 316.295], ["M9", 61.184, 322.295], ["M9", 61.184, 328.295],
    ["M9", 65.184, 316.295], ["M9", 65.184, 322.295], ["M9", 65.184, 328.295],
    ["M9", 69.184, 316.295], ["M9", 69.184, 322.295], ["M9", 69.184, 328.295],
    ["M9", 107.184, 316.295], ["M9", 107.184, 322.295], ["M9", 107.184, 328.295],
    ["M9", 111.184, 316.295], ["M9", 111.184, 322.295], ["M9", 111.184, 328.295],
    ["M9", 115.184, 316.295], ["M9", 115.184, 322.295], ["M9", 115.184, 328.295],
    ["M9", 119.184, 316.295], ["M9", 119.184, 322.295], ["M9", 119.184, 328.295],
    ["M9", 157.184, 316.295], ["M9", 157.184, 322.295], ["M9", 157.184, 328.295],
    ["M9", 161.184, 316.295], ["M9", 161.184, 322.295], ["M9", 161.184, 328.295],
    ["M9", 165.184, 316.295], ["M9", 165.184, 322.295], ["M9", 165.184, 328.295],
    ["M9", 169.184, 316.295], ["M9", 169.184, 322.295], ["M9", 169.184, 328.295],
    ["M9", 207.184, 316.295], ["M9", 207.184, 322.295], ["M9", 207.184, 328.295],
    ["M9", 211.184, 316.295], ["M9", 211.184, 322.295], ["M9", 211.184, 328.295],
    ["M9", 215.184, 316.295], ["M9", 215.184, 322.295], ["M9", 215.184, 328.295],
    ["M9", 219.184, 316.295], ["M9", 219.184, 322.295], ["M9", 219.184, 328.295],
    ["M9", 7.184, 366.295], ["M9", 7.184, 372.295], ["M9", 7.184, 378.295],
    ["M9", 11.184, 366.295], ["M9", 11.184, 372.295], ["M9", 11.184, 378.295],
    ["M9", 15.184, 366.295], ["M9", 15.184, 372.295], ["M9", 15.184, 378.295],
    ["M9", 19.184, 366.295], ["M9", 19.184, 372.295], ["M9", 19.184, 378.295],
    ["M9", 57.184, 366.295], ["M9", 57.184, 372.295], ["M9", 57.184, 378.295],
    ["M9", 61.184, 366.295], ["M9", 61.184, 372.295], ["M9", 61.184, 378.295],
    ["M9", 65.184, 366.295], ["M9", 65.184, 372.295], ["M9", 65.184, 378.295],
    ["M9", 69.184, 366.295], ["M9", 69.184, 372.295], ["M9", 69.184, 378.295],
    ["M9", 107.184, 366.295], ["M9", 107.184, 372.295], ["M9", 107.184, 378.295],
    ["M9", 111.184, 366.295], ["M9", 111.184, 372.295], ["M9", 111.184, 378.295],
    ["M9", 115.184, 366.295], ["M9", 115.184, 372.295], ["M9", 115.184, 378.295],
    ["M9", 119.184, 366.295], ["M9", 119.184, 372.295], ["M9", 119.184, 378.295],
    ["M9", 157.184, 366.295], ["M9", 157.184, 372.295], ["M9", 157.184, 378.295],
    ["M9", 161.184, 366.295], ["M9", 161.184, 372.295], ["M9", 161.184, 378.295],
    ["M9", 165.184, 366.295], ["M9", 165.184, 372.295], ["M9", 165.184, 378.295],
    ["M9", 169.184, 366.295], ["M9", 169.184, 372.295], ["M9", 169.184, 378.295],
    ["M9", 207.184, 366.295], ["M9", 207.184, 372.295], ["M9", 207.184, 378.295],
    ["M9", 211.184, 366.295], ["M9", 211.184, 372.295], ["M9", 211.184, 378.295],
    ["M9", 215.184, 366.295], ["M9", 215.184, 372.295], ["M9", 215.184, 378.295],
    ["M9", 219.184, 366.295], ["M9", 219.184, 372.295], ["M9", 219.184, 378.295],
    ["M9", 7.184, 416.295], ["M9", 7.184, 422.295], ["M9", 7.184, 428.295],
    ["M9", 11.184, 416.295], ["M9", 11.184, 422.295], ["M9", 11.184, 428.295],
    ["M9", 15.184, 416.295], ["M9", 15.184, 422.295], ["M9", 15.184, 428.295],
    ["M9", 19.184, 416.295], ["M9", 19.184, 422.295], ["M9", 19.184, 428.295],
    ["M9", 57.184, 416.295], ["M9", 57.184, 422.295], ["M9", 57.184, 428.295],
    ["M9", 61.184, 416.295], ["M9", 61.184, 422.295], ["M9", 61.184, 428.295],
    ["M9", 65.184, 416.295], ["M9", 65.184, 422.295], ["M9", 65.184, 428.295],
    ["M9", 69.184, 416.295], ["M9", 69.184, 422.295], ["M9", 69.184, 428.295],
    ["M9", 107.184, 416.295], ["M9", 107.184, 422.295], ["M9", 107.184, 428.295],
    ["M9", 111.184, 416.295], ["M9", 111.184, 422.295], ["M9", 111.184, 428.295],
    ["M9", 115.184, 416.295], ["M9", 115.184, 422.295], ["M9", 115.184, 428.295],
    ["M9", 119.184, 416.295], ["M9", 119.184, 422.295], ["M9", 119.184, 428.295],
    ["M9", 157.184, 416.295], ["M9", 157.184, 422.295], ["M9", 157.184, 428.295],
    ["M9", 161.184, 416.295], ["M9", 161.184, 422.295], ["M9", 161.184, 428.295],
    ["M9", 165.184, 416.295], ["M9", 165.184, 422.295], ["M9", 165.184, 428.295],
    ["M9", 169.184, 416.295], ["M9", 169.184, 422.295], ["M9", 169.184, 428.295],
    ["M9", 207.184, 416.295], ["M9", 207.184, 422.295], ["M9", 207.184, 428.295],
    ["M9", 211.184, 416.295], ["M9", 211.184, 422.295], ["M9", 211.184, 428.295],
    ["M9", 215.184, 416.295], ["M9", 215.184, 422.295], ["M9", 215.184, 428.295],
    ["M9", 219.184, 416.295], ["M9", 219.184, 422.295], ["M9", 219.184, 428.295],
    ["M9", 7.184, 466.295], ["M9", 7.184, 472.295], ["M9", 7.184, 478.295],
    ["M9", 11.184, 466.295], ["M9", 11.184, 472.295], ["M9", 11.184, 478.295],
    ["M9", 15.184, 466.295], ["M9", 15.184, 472.295], ["M9", 15.184, 478.295],
    ["M9", 19.184, 466.295], ["M9", 19.184, 472.295], ["M9", 19.184, 478.295],
    ["M9", 57.184, 466.295], ["M9", 57.184, 472.295], ["M9", 57.184, 478.295],
    ["M9", 61.184, 466.295], ["M9", 61.184, 472.295], ["M9", 61.184, 478.295],
    ["M9", 65.184, 466.295], ["M9", 65.184, 472.295], ["M9", 65.184, 478.295],
    ["M9", 69.184, 466.295], ["M9", 69.184, 472.295], ["M9", 69.184, 478.295],
    ["M9", 107.184, 466.295], ["M9", 107.184, 472.295], ["M9", 107.184, 478.295],
    ["M9", 111.184, 466.295], ["M9", 111.184, 472.295], ["M9", 111.184, 478.295],
    ["M9", 115.184, 466.295], ["M9", 115.184, 472.295], ["M9", 115.184, 478.295],
    ["M9", 119.184, 466.295], ["M9", 119.184, 472.295], ["M9", 119.184, 478.295],
    ["M9", 157.184, 466.295], ["M9", 157.184, 472.295], ["M9", 157.184, 478.295],
    ["M9", 161.184, 466.295], ["M9", 161.184, 472.295], ["M9", 161.184, 478.295],
    ["M9", 165.184, 466.295], ["M9", 165.184, 472.295], ["M9", 165.184, 478.295],
    ["M9", 169.184, 466.295], ["M9", 169.184, 472.295], ["M9", 169.184, 478.295],
    ["M9", 207.184, 466.295], ["M9", 207.184, 472.295], ["M9", 207.184, 478.295],
    ["M9", 211.184, 466.295], ["M9", 211.184, 472.295], ["M9", 211.184, 478.295],
    ["M9", 215.184, 466.295], ["M9", 215.184, 472.295], ["M9", 215.184, 478.295],
    ["M9", 219.184, 466.295], ["M9", 219.184, 472.295], ["M9", 219.184, 478.295],
    ["M9", 7.184, 516.295], ["M9", 7.184, 522.295], ["M9", 7.184, 528.295],
    ["M9", 11.184, 516.295], ["M9", 11.184, 522.295], ["M9", 11.184, 528.295],
    ["M9", 15.184, 516.295], ["M9", 15.184, 522.295], ["M9", 15.184, 528.295],
    ["M9", 19.184, 516.295], ["M9", 19.184, 522.295], ["M9", 19.184, 528.295],
    ["M9", 57.184, 516.295], ["M9", 57.184, 522.295], ["M9", 57.184, 528.295],
    ["M9", 61.184, 516.295], ["M9", 61.184, 522.295], ["M9", 61.184, 528.295],
    ["M9", 65.184, 516.295], ["M9", 65.184, 522.295], ["M9", 65.184, 528.295],
    ["M9", 69.184, 516.295], ["M9", 69.184, 522.295], ["M9", 69.184, 528.295],
    ["M9", 107.184, 516.295], ["M9", 107.184, 522.295], ["M9", 107.184, 528.295],
    ["M9", 111.184, 516.295], ["M9", 111.184, 522.295], ["M9", 111.184, 528.295],
    ["M9", 115.184, 516.295], ["M9", 115.184, 522.295], ["M9", 115.184, 528.295],
    ["M9", 119.184, 516.295], ["M9", 119.184, 522.295], ["M9", 119.184, 528.295],
    ["M9", 157.184, 516.295], ["M9", 157.184, 522.295], ["M9", 157.184, 528.295],
    ["M9", 161.184, 516.295], ["M9", 161.184, 522.295], ["M9", 161.184, 528.295],
    ["M9", 165.184, 516.295], ["M9", 165.184, 522.295], ["M9", 165.184, 528.295],
    ["M9", 169.184, 516.295], ["M9", 169.184, 522.295], ["M9", 169.184, 528.295],
    ["M9", 207.184, 516.295], ["M9", 207.184, 522.295], ["M9", 207.184, 528.295],
    ["M9", 211.184, 516.295], ["M9", 211.184, 522.295], ["M9", 211.184, 528.295],
    ["M9", 215.184, 516.295], ["M9", 215.184, 522.295], ["M9", 215.184, 528.295],
    ["M9", 219.184, 516.295], ["M9", 219.184, 522.295], ["M9", 219.184, 528.295],
]
sources.VSS = [
    ["M9", 32.184, 41.295], ["M9", 32.184, 47.295], ["M9", 32.184, 53.295],
    ["M9", 36.184, 41.295], ["M9", 36.184, 47.295], ["M9", 36.184, 53.295],
    ["M9", 40.184, 41.295], ["M9", 40.184, 47.295], ["M9", 40.184, 53.295],
    ["M9", 44.184, 41.295], ["M9", 44.184, 47.295], ["M9", 44.184, 53.295],
    ["M9", 82.184, 41.295], ["M9", 82.184, 47.295], ["M9", 82.184, 53.295],
    ["M9", 86.184, 41.295], ["M9", 86.184, 47.295], ["M9", 86.184, 53.295],
    ["M9", 90.184, 41.295], ["M9", 90.184, 47.295], ["M9", 90.184, 53.295],
    ["M9", 94.184, 41.295], ["M9", 94.184, 47.295], ["M9", 94.184, 53.295],
    ["M9", 132.184, 41.295], ["M9", 132.184, 47.295], ["M9", 132.184, 53.295],
    ["M9", 136.184, 41.295], ["M9", 136.184, 47.295], ["M9", 136.184, 53.295],
    ["M9", 140.184, 41.295], ["M9", 140.184, 47.295], ["M9", 140.184, 53.295],
    ["M9", 144.184, 41.295], ["M9", 144.184, 47.295], ["M9", 144.184, 53.295],
    ["M9", 182.184, 41.295], ["M9", 182.184, 47.295], ["M9", 182.184, 53.295],
    ["M9", 186.184, 41.295], ["M9", 186.184, 47.295], ["M9", 186.184, 53.295],
    ["M9", 190.184, 41.295], ["M9", 190.184, 47.295], ["M9", 190.184, 53.295],
    ["M9", 194.184, 41.295], ["M9", 194.184, 47.295], ["M9", 194.184, 53.295],
    ["M9", 32.184, 91.295], ["M9", 32.184, 97.295], ["M9", 32.184, 103.295],
    ["M9", 36.184, 91.295], ["M9", 36.184, 97.295], ["M9", 36.184, 103.295],
    ["M9", 40.184, 91.295], ["M9", 40.184, 97.295], ["M9", 40.184, 103.295],
    ["M9", 44.184, 91.295], ["M9", 44.184, 97.295], ["M9", 44.184, 103.295],
    ["M9", 82.184, 91.295], ["M9", 82.184, 97.295], ["M9", 82.184, 103.295],
    ["M9", 86.184, 91.295], ["M9", 86.184, 97.295], ["M9", 86.184, 103.295],
    ["M9", 90.184, 91.295], ["M9", 90.184, 97.295], ["M9", 90.184, 103.295],
    ["M9", 94.184, 91.295], ["M9", 94.184, 97.295], ["M9", 94.184, 103.295],
    ["M9", 132.184, 91.295], ["M9", 132.184, 97.295], ["M9", 132.184, 103.295],
    ["M9", 136.184, 91.295], ["M9", 136.184, 97.295], ["M9", 136.184, 103.295],
    ["M9", 140.184, 91.295], ["M9", 140.184, 97.295], ["M9", 140.184, 103.295],
    ["M9", 144.184, 91.295], ["M9", 144.184, 97.295], ["M9", 144.184, 103.295],
    ["M9", 182.184, 91.295], ["M9", 182.184, 97.295], ["M9", 182.184, 103.295],
    ["M9", 186.184, 91.295], ["M9", 186.184, 97.295], ["M9", 186.184, 103.295],
    ["M9", 190.184, 91.295], ["M9", 190.184, 97.295], ["M9", 190.184, 103.295],
    ["M9", 194.184, 91.295], ["M9", 194.184, 97.295], ["M9", 194.184, 103.295],
    ["M9", 32.184, 141.295], ["M9", 32.184, 147.295], ["M9", 32.184, 153.295],
    ["M9", 36.184, 141.295], ["M9", 36.184, 147.295], ["M9", 36.184, 153.295],
    ["M9", 40.184, 141.295], ["M9", 40.184, 147.295], ["M9", 40.184, 153.295],
    ["M9", 44.184, 141.295], ["M9", 44.184, 147.295], ["M9", 44.184, 153.295],
    ["M9", 82.184, 141.295], ["M9", 82.184, 147.295], ["M9", 82.184, 153.295],
    ["M9", 86.184, 141.295], ["M9", 86.184, 147.295], ["M9", 86.184, 153.295],
    ["M9", 90.184, 141.295], ["M9", 90.184, 147.295], ["M9", 90.184, 153.295],
    ["M9", 94.184, 141.295], ["M9", 94.184, 147.295], ["M9", 94.184, 153.295],
    ["M9", 132.184, 141.295], ["M9", 132.184, 147.295], ["M9", 132.184, 153.295],
    ["M9", 136.184, 141.295], ["M9", 136.184, 147.295], ["M9", 136.184, 153.295],
    ["M9", 140.184, 141.295], ["M9", 140.184, 147.295], ["M9", 140.184, 153.295],
    ["M9", 144.184, 141.295], ["M9", 144.184, 147.295], ["M9", 144.184, 153.295],
    ["M9", 182.184, 141.295], ["M9", 182.184, 147.295], ["M9", 182.184, 153.295],
    ["M9", 186.184, 141.295], ["M9", 186.184, 147.295], ["M9", 186.184, 153.295],
    ["M9", 190.184, 141.295], ["M9", 190.184, 147.295], ["M9", 190.184, 153.295],
    ["M9", 194.184, 141.295], ["M9", 194.184, 147.295], ["M9", 194.184, 153.295],
    ["M9", 32.184, 191.295], ["M9", 32.184, 197.295], ["M9", 32.184, 203.295],
    ["M9", 36.184, 191.295], ["M9", 36.184, 197.295], ["M9", 36.184, 203.295],
    ["M9", 40.184, 191.295], ["M9", 40.184, 197.295], ["M9", 40.184, 203.295],
    ["M9", 44.184, 191.295], ["M9", 44.184, 197.295], ["M9", 44.184, 203.295],
    ["M9", 82.184, 191.295], ["M9", 82.184, 197.295], ["M9", 82.184, 203.295],
    ["M9", 86.184, 191.295], ["M9", 86.184, 197.295], ["M9", 86.184, 203.295],
    ["M9", 90.184, 191.295], ["M9", 90.184, 197.295], ["M9", 90.184, 203.295],
    ["M9", 94.184, 191.295], ["M9", 94.184, 197.295], ["M9", 94.184, 203.295],
    ["M9", 132.184, 191.295], ["M9", 132.184, 197.295], ["M9", 132.184, 203.295],
    ["M9", 136.184, 191.295], ["M9", 136.184, 197.295], ["M9", 136.184, 203.295],
    ["M9", 140.184, 191.295], ["M9", 140.184, 197.295], ["M9", 140.184, 203.295],
    ["M9", 144.184, 191.295], ["M9", 144.184, 197.295], ["M9", 144.184, 203.295],
    ["M9", 182.184, 191.295], ["M9", 182.184, 197.295], ["M9", 182.184, 203.295],
    ["M9", 186.184, 191.295], ["M9", 186.184, 197.295], ["M9", 186.184, 203.295],
    ["M9", 190.184, 191.295], ["M9", 190.184, 197.295], ["M9", 190.184, 203.295],
    ["M9", 194.184, 191.295], ["M9", 194.184, 197.295], ["M9", 194.184, 203.295],
    ["M9", 32.184, 241.295], ["M9", 32.184, 247.295], ["M9", 32.184, 253.295],
    ["M9", 36.184, 241.295], ["M9", 36.184, 247.295], ["M9", 36.184, 253.295],
    ["M9", 40.184, 241.295], ["M9", 40.184, 247.295], ["M9", 40.184, 253.295],
    ["M9", 44.184, 241.295], ["M9", 44.184, 247.295], ["M9", 44.184, 253.295],
    ["M9", 82.184, 241.295], ["M9", 82.184, 247.295], ["M9", 82.184, 253.295],
    ["M9", 86.184, 241.295], ["M9", 86.184, 247.295], ["M9", 86.184, 253.295],
    ["M9", 90.184, 241.295], ["M9", 90.184, 247.295], ["M9", 90.184, 253.295],
    ["M9", 94.184, 241.295], ["M9", 94.184, 247.295], ["M9", 94.184, 253.295],
    ["M9", 132.184, 241.295], ["M9", 132.184, 247.295], ["M9", 132.184, 253.295],
    ["M9", 136.184, 241.295], ["M9", 136.184, 247.295], ["M9", 136.184, 253.295],
    ["M9", 140.184, 241.295], ["M9", 140.184, 247.295], ["M9", 140.184, 253.295],
    ["M9", 144.184, 241.295], ["M9", 144.184, 247.295], ["M9", 144.184, 253.295],
    ["M9", 182.184, 241.295], ["M9", 182.184, 247.295], ["M9", 182.184, 253.295],
    ["M9", 186.184, 241.295], ["M9", 186.184, 247.295], ["M9", 186.184, 253.295],
    ["M9", 190.184, 241.295], ["M9", 190.184, 247.295], ["M9", 190.184, 253.295],
    ["M9", 194.184, 241.295], ["M9", 194.184, 247.295], ["M9", 194.184, 253.295],
    ["M9", 32.184, 291.295], ["M9", 32.184, 297.295], ["M9", 32.184, 303.295],
    ["M9", 36.184, 291.295], ["M9", 36.184, 297.295], ["M9", 36.184, 303.295],
    ["M9", 40.184, 291.295], ["M9", 40.184, 297.295], ["M9", 40.184, 303.295],
    ["M9", 44.184, 291.295], ["M9", 44.184, 297.295], ["M9", 44.184, 303.295],
    ["M9", 82.184, 291.295], ["M9", 82.184, 297.295], ["M9", 82.184, 303.295],
    ["M9", 86.184, 291.295], ["M9", 86.184, 297.295], ["M9", 86.184, 303.295],
    ["M9", 90.184, 291.295], ["M9", 90.184, 297.295], ["M9", 90.184, 303.295],
    ["M9", 94.184, 291.295], ["M9", 94.184, 297.295], ["M9", 94.184, 303.295],
    ["M9", 132.184, 291.295], ["M9", 132.184, 297.295], ["M9", 132.184, 303.295],
    ["M9", 136.184, 291.295], ["M9", 136.184, 297.295], ["M9", 136.184, 303.295],
    ["M9", 140.184, 291.295], ["M9", 140.184, 297.295], ["M9", 140.184, 303.295],
    ["M9", 144.184, 291.295], ["M9", 144.184, 297.295], ["M9", 144.184, 303.295],
    ["M9", 182.184, 291.295], ["M9", 182.184, 297.295], ["M9", 182.184, 303.295],
    ["M9", 186.184, 291.295], ["M9", 186.184, 297.295], ["M9", 186.184, 303.295],
    ["M9", 190.184, 291.295], ["M9", 190.184, 297.295], ["M9", 190.184, 303.295],
    ["M9", 194.184, 291.295], ["M9", 194.184, 297.295], ["M9", 194.184, 303.295],
    ["M9", 32.184, 341.295], ["M9", 32.184, 347.295], ["M9", 32.184, 353.295],
    ["M9", 36.184, 341.295], ["M9", 36.184, 347.295], ["M9", 36.184, 353.295],
    ["M9", 40.184, 341.295], ["M9", 40.184, 347.295], ["M9", 40.184, 353.295],
    ["M9", 44.184, 341.295], ["M9", 44.184, 347.295], ["M9", 44.184, 353.295],
    ["M9", 82.184, 341.295], ["M9", 82.184, 347.295], ["M9", 82.184, 353.295],
    ["M9", 86.184, 341.295], ["M9", 86.184, 347.295], ["M9", 86.184, 353.295],
    ["M9", 90.184, 341.295], ["M9", 90.184, 347.295], ["M9", 90.184, 353.295],
    ["M9", 94.184, 341.295], ["M9", 94.184, 347.295], ["M9", 94.184, 353.295],
    ["M9", 132.184, 341.295], ["M9", 132.184, 347.295], ["M9", 132.184, 353.295],
    ["M9", 136.184, 341.295], ["M9", 136.184, 347.295], ["M9", 136.184, 353.295],
    ["M9", 140.184, 341.295], ["M9", 140.184, 347.295], ["M9", 140.184, 353.295],
    ["M9", 144.184, 341.295], ["M9", 144.184, 347.295], ["M9", 144.184, 353.295],
    ["M9", 182.184, 341.295], ["M9", 182.184, 347.295], ["M9", 182.184, 353.295],
    ["M9", 186.184, 341.295], ["M9", 186.184, 347.295], ["M9", 186.184, 353.295],
    ["M9", 190.184, 341.295], ["M9", 190.184, 347.295], ["M9", 190.184, 353.295],
    ["M9", 194.184, 341.295], ["M9", 194.184, 347.295], ["M9", 194.184, 353.295],
    ["M9", 32.184, 391.295], ["M9", 32.184, 397.295], ["M9", 32.184, 403.295],
    ["M9", 36.184, 391.295], ["M9", 36.184, 397.295], ["M9", 36.184, 403.295],
    ["M9", 40.184, 391.295], ["M9", 40.184, 397.295], ["M9", 40.184, 403.295],
    ["M9", 44.184, 391.295], ["M9", 44.184, 397.295], ["M9", 44.184, 403.295],
    ["M9", 82.184, 391.295], ["M9", 82.184, 397.295], ["M9", 82.184, 403.295],
    ["M9", 86.184, 391.295], ["M9", 86.184, 397.295], ["M9", 86.184, 403.295],
    ["M9", 90.184, 391.295], ["M9", 90.184, 397.295], ["M9", 90.184, 403.295],
    ["M9", 94.184, 391.295], ["M9", 94.184, 397.295], ["M9", 94.184, 403.295],
    ["M9", 132.184, 391.295], ["M9", 132.184, 397.295], ["M9", 132.184, 403.295],
    ["M9", 136.184, 391.295], ["M9", 136.184, 397.295], ["M9", 136.184, 403.295],
    ["M9", 140.184, 391.295], ["M9", 140.184, 397.295], ["M9", 140.184, 403.295],
    ["M9", 144.184, 391.295], ["M9", 144.184, 397.295], ["M9", 144.184, 403.295],
    ["M9", 182.184, 391.295], ["M9", 182.184, 397.295], ["M9", 182.184, 403.295],
    ["M9", 186.184, 391.295], ["M9", 186.184, 397.295], ["M9", 186.184, 403.295],
    ["M9", 190.184, 391.295], ["M9", 190.184, 397.295], ["M9", 190.184, 403.295],
    ["M9", 194.184, 391.295], ["M9", 194.184, 397.295], ["M9", 194.184, 403.295],
    ["M9", 32.184, 441.295], ["M9", 32.184, 447.295], ["M9", 32.184, 453.295],
    ["M9", 36.184, 441.295], ["M9", 36.184, 447.295], ["M9", 36.184, 453.295],
    ["M9", 40.184, 441.295], ["M9", 40.184, 447.295], ["M9", 40.184, 453.295],
    ["M9", 44.184, 441.295], ["M9", 44.184, 447.295], ["M9", 44.184, 453.295],
    ["M9", 82.184, 441.295], ["M9", 82.184, 447.295], ["M9", 82.184, 453.295],
    ["M9", 86.184, 441.295], ["M9", 86.184, 447.295], ["M9", 86.184, 453.295],
    ["M9", 90.184, 441.295], ["M9", 90.184, 447.295], ["M9", 90.184, 453.295],
    ["M9", 94.184, 441.295], ["M9", 94.184, 447.295], ["M9", 94.184, 453.295],
    ["M9", 132.184, 441.295], ["M9", 132.184, 447.295], ["M9", 132.184, 453.295],
    ["M9", 136.184, 441.295], ["M9", 136.184, 447.295], ["M9", 136.184, 453.295],
    ["M9", 140.184, 441.295], ["M9", 140.184, 447.295], ["M9", 140.184, 453.295],
    ["M9", 144.184, 441.295], ["M9", 144.184, 447.295], ["M9", 144.184, 453.295],
    ["M9", 182.184, 441.295], ["M9", 182.184, 447.295], ["M9", 182.184, 453.295],
    ["M9", 186.184, 441.295], ["M9", 186.184, 447.295], ["M9", 186.184, 453.295],
    ["M9", 190.184, 441.295], ["M9", 190.184, 447.295], ["M9", 190.184, 453.295],
    ["M9", 194.184, 441.295], ["M9", 194.184, 447.295], ["M9", 194.184, 453.295],
    ["M9", 32.184, 491.295], ["M9", 32.184, 497.295], ["M9", 32.184, 503.295],
    ["M9", 36.184, 491.295], ["M9", 36.184, 497.295], ["M9", 36.184, 503.295],
    ["M9", 40.184, 491.295], ["M9", 40.184, 497.295], ["M9", 40.184, 503.295],
    ["M9", 44.184, 491.295], ["M9", 44.184, 497.295], ["M9", 44.184, 503.295],
    ["M9", 82.184, 491.295], ["M9", 82.184, 497.295], ["M9", 82.184, 503.295],
    ["M9", 86.184, 491.295], ["M9", 86.184, 497.295], ["M9", 86.184, 503.295],
    ["M9", 90.184, 491.295], ["M9", 90.184, 497.295], ["M9", 90.184, 503.295],
    ["M9", 94.184, 491.295], ["M9", 94.184, 497.295], ["M9", 94.184, 503.295],
    ["M9", 132.184, 491.295], ["M9", 132.184, 497.295], ["M9", 132.184, 503.295],
    ["M9", 136.184, 491.295], ["M9", 136.184, 497.295], ["M9", 136.184, 503.295],
    ["M9", 140.184, 491.295], ["M9", 140.184, 497.295], ["M9", 140.184, 503.295],
    ["M9", 144.184, 491.295], ["M9", 144.184, 497.295], ["M9", 144.184, 503.295],
    ["M9", 182.184, 491.295], ["M9", 182.184, 497.295], ["M9", 182.184, 503.295],
    ["M9", 186.184, 491.295], ["M9", 186.184, 497.295], ["M9", 186.184, 503.295],
    ["M9", 190.184, 491.295], ["M9", 190.184, 497.295], ["M9", 190.184, 503.295],
    ["M9", 194.184, 491.295], ["M9", 194.184, 497.295], ["M9", 194.184, 503.295],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_out_data[15]"]
reason = "a reply word has bit 15 clear, which tells it from a header in the packet format"

# RELEASE 3.0-1250 GOALS
# The speed grade's goals (Maratea-XTC architecture, "Release 3.0-1250: the 1.25 GHz speed grade"). The period is
# the grade's 800 ps; the locked limits keep 889 ps as the longest period allowed. Setup and hold keep at least
# 5 ps at SS and FF. Clock slew keeps release 3.0's goal of 32 ps. Power is release 3.0's 256.37 mW
# (top_3_0_release_1) scaled by 889/800 for the faster clock, plus 2.5%.
[limits]
clock_slew_ps = 32

[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 292

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
