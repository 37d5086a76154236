source flow/lib/common.tcl

# Stand-in views of the tile, written from its placed database until its own flow delivers views of the routed
# tile. They hold no clock tree, so the tile's insertion delay is zero here.
read_timing_libraries
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ABSTRACT
# Every layer that the tile uses is closed over its whole outline, so the top routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers [result_path xtc_tile.lef]

# TIMING VIEW
write_timing_model -library_name xtc_tile_ss -cell_name xtc_tile [result_path xtc_tile_ss.lib]
