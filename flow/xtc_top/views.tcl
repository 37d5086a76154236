source flow/lib/common.tcl

# One corner a session, so that each model has its own corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_libs [dict get {ss {LIB_FILES TILE_SLOW_LIB} tt {TYPICAL_LIB_FILES TILE_TYPICAL_LIB} ff {FAST_LIB_FILES TILE_FAST_LIB}} $corner]
foreach variable $corner_libs {
  foreach lib $::env($variable) {
    read_liberty $lib
  }
}
read_db [result_path final.odb]

# TIMING MODEL
# The SDC has no set_driving_cell lines, which would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# As for the tile, VIEW_SPEF names an extraction made as sign-off makes it, in place of the router's.
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : [result_path final.spef]}]
write_timing_model -library_name xtc_top_$corner -cell_name xtc_top [result_path views/xtc_top_$corner.lib]

# ABSTRACT
# The top uses every layer up to M7 over the whole die, and its supply pins are the M9 straps.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [result_path views/xtc_top.lef]
}
