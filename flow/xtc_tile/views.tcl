source flow/lib/common.tcl

# One corner a session, so that each model has its own corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db [result_path final.odb]

# TIMING MODEL
# The SDC has no set_driving_cell lines, which would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off extracts the tile with the open extractor and the platform's via resistances. The router's extraction
# in final.spef reads about 9% more capacitance, and a view timed on it read paths between tiles up to 7 ps
# pessimistic against flat timing. VIEW_SPEF names an extraction made as sign-off makes it.
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : [result_path final.spef]}]
write_timing_model -library_name xtc_tile_$corner -cell_name xtc_tile [result_path views/xtc_tile_$corner.lib]

# ABSTRACT
# The tile blocks every layer it uses, M1 to M5, so the top routes over it on M6 and above.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [result_path views/xtc_tile.lef]
}
