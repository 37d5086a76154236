source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/bands.tcl
source $::env(PNR_HOOKS)

load_stage floorplan

# GLOBAL PLACEMENT
# The placer neither buffers nor resizes here, because cells that it would add join no band.
set place_density 0.64
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAIN
stitch_scan_chain scan_in scan_out
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# PORT BUFFERS
# Every switching port meets a buffer, so that the top sees one known load and drive at each pin.
buffer_ports -inputs -outputs
adopt_band_cells

# REPAIR
estimate_parasitics -placement
repair_design
adopt_band_cells
repair_timing -setup {*}[fixed_cell_repair]
adopt_band_cells

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

check_stage_integrity place
report_stage place
save_stage place
write_verilog [result_path place.v]
