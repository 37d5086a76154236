include = "signoff/xtc_top.limits.toml"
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
# Each rail has a bump every 50 um, VSS offset from VDD by 25 um in both directions. A bump feeds the M9 strap
# under it at three points across its 16 um pad.
[power]
sources.VDD = [
    ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
    ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
    ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
    ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
    ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
    ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
    ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
    ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
    ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
    ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
    ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
    ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
    ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
    ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
    ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
    ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
    ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
    ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
    ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
    ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
    ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
    ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
    ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
    ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
    ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
    ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
    ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
    ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
    ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
    ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0],
    ["M9", 25.0, 319.0], ["M9", 25.0, 325.0], ["M9", 25.0, 331.0],
    ["M9", 75.0, 319.0], ["M9", 75.0, 325.0], ["M9", 75.0, 331.0],
    ["M9", 125.0, 319.0], ["M9", 125.0, 325.0], ["M9", 125.0, 331.0],
    ["M9", 175.0, 319.0], ["M9", 175.0, 325.0], ["M9", 175.0, 331.0],
    ["M9", 225.0, 319.0], ["M9", 225.0, 325.0], ["M9", 225.0, 331.0],
    ["M9", 25.0, 369.0], ["M9", 25.0, 375.0], ["M9", 25.0, 381.0],
    ["M9", 75.0, 369.0], ["M9", 75.0, 375.0], ["M9", 75.0, 381.0],
    ["M9", 125.0, 369.0], ["M9", 125.0, 375.0], ["M9", 125.0, 381.0],
    ["M9", 175.0, 369.0], ["M9", 175.0, 375.0], ["M9", 175.0, 381.0],
    ["M9", 225.0, 369.0], ["M9", 225.0, 375.0], ["M9", 225.0, 381.0],
    ["M9", 25.0, 419.0], ["M9", 25.0, 425.0], ["M9", 25.0, 431.0],
    ["M9", 75.0, 419.0], ["M9", 75.0, 425.0], ["M9", 75.0, 431.0],
    ["M9", 125.0, 419.0], ["M9", 125.0, 425.0], ["M9", 125.0, 431.0],
    ["M9", 175.0, 419.0], ["M9", 175.0, 425.0], ["M9", 175.0, 431.0],
    ["M9", 225.0, 419.0], ["M9", 225.0, 425.0], ["M9", 225.0, 431.0],
    ["M9", 25.0, 469.0], ["M9", 25.0, 475.0], ["M9", 25.0, 481.0],
    ["M9", 75.0, 469.0], ["M9", 75.0, 475.0], ["M9", 75.0, 481.0],
    ["M9", 125.0, 469.0], ["M9", 125.0, 475.0], ["M9", 125.0, 481.0],
    ["M9", 175.0, 469.0], ["M9", 175.0, 475.0], ["M9", 175.0, 481.0],
    ["M9", 225.0, 469.0], ["M9", 225.0, 475.0], ["M9", 225.0, 481.0],
    ["M9", 25.0, 519.0], ["M9", 25.0, 525.0], ["M9", 25.0, 531.0],
    ["M9", 75.0, 519.0], ["M9", 75.0, 525.0], ["M9", 75.0, 531.0],
    ["M9", 125.0, 519.0], ["M9", 125.0, 525.0], ["M9", 125.0, 531.0],
    ["M9", 175.0, 519.0], ["M9", 175.0, 525.0], ["M9", 175.0, 531.0],
    ["M9", 225.0, 519.0], ["M9", 225.0, 525.0], ["M9", 225.0, 531.0],
]
sources.VSS = [
    ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
    ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
    ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
    ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
    ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
    ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
    ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
    ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
    ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
    ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
    ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
    ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
    ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
    ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
    ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
    ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0],
    ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
    ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
    ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
    ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0],
    ["M9", 50.0, 294.0], ["M9", 50.0, 300.0], ["M9", 50.0, 306.0],
    ["M9", 100.0, 294.0], ["M9", 100.0, 300.0], ["M9", 100.0, 306.0],
    ["M9", 150.0, 294.0], ["M9", 150.0, 300.0], ["M9", 150.0, 306.0],
    ["M9", 200.0, 294.0], ["M9", 200.0, 300.0], ["M9", 200.0, 306.0],
    ["M9", 50.0, 344.0], ["M9", 50.0, 350.0], ["M9", 50.0, 356.0],
    ["M9", 100.0, 344.0], ["M9", 100.0, 350.0], ["M9", 100.0, 356.0],
    ["M9", 150.0, 344.0], ["M9", 150.0, 350.0], ["M9", 150.0, 356.0],
    ["M9", 200.0, 344.0], ["M9", 200.0, 350.0], ["M9", 200.0, 356.0],
    ["M9", 50.0, 394.0], ["M9", 50.0, 400.0], ["M9", 50.0, 406.0],
    ["M9", 100.0, 394.0], ["M9", 100.0, 400.0], ["M9", 100.0, 406.0],
    ["M9", 150.0, 394.0], ["M9", 150.0, 400.0], ["M9", 150.0, 406.0],
    ["M9", 200.0, 394.0], ["M9", 200.0, 400.0], ["M9", 200.0, 406.0],
    ["M9", 50.0, 444.0], ["M9", 50.0, 450.0], ["M9", 50.0, 456.0],
    ["M9", 100.0, 444.0], ["M9", 100.0, 450.0], ["M9", 100.0, 456.0],
    ["M9", 150.0, 444.0], ["M9", 150.0, 450.0], ["M9", 150.0, 456.0],
    ["M9", 200.0, 444.0], ["M9", 200.0, 450.0], ["M9", 200.0, 456.0],
    ["M9", 50.0, 494.0], ["M9", 50.0, 500.0], ["M9", 50.0, 506.0],
    ["M9", 100.0, 494.0], ["M9", 100.0, 500.0], ["M9", 100.0, 506.0],
    ["M9", 150.0, 494.0], ["M9", 150.0, 500.0], ["M9", 150.0, 506.0],
    ["M9", 200.0, 494.0], ["M9", 200.0, 500.0], ["M9", 200.0, 506.0],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_out_data[15]"]
reason = "a reply word has bit 15 clear, which tells it from a header in the packet format"
