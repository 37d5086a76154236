source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/bands.tcl
source flow/xtc_top/scan_chains.tcl
source flow/xtc_top/reports.tcl

load_stage floorplan

# WIRE ESTIMATES
# Over the tiles only M6 and M7 are open, so the long wires of the top are estimated on those two layers. The
# average signal layer of the platform more than doubles their resistance and buffers them every 40 um.
set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The placer neither buffers nor resizes here, because cells that it would add join no band. At a density of 0.6
# a group's logic packed into the middle of its channel and its own nets overflowed global routing there, so the
# bands are filled to 0.35 and congested cells are swollen.
set place_density 0.35
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
stitch_top_chains
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# REPAIR
# Setup repair sizes and restructures but adds no buffers. Buffering the group logic's paths added about 7,000
# cells for less slack than sizing alone gives.
estimate_parasitics -placement
repair_design
adopt_band_cells
repair_timing -setup -skip_cell_moves -skip_buffering
adopt_band_cells
# Restructured logic can leave a slew limit broken, so the limits are repaired once more.
repair_design
adopt_band_cells

# LEGALIZATION
detailed_placement
check_placement
check_top_chains
estimate_parasitics -placement

report_stage place

report_top_timing place

save_stage place
