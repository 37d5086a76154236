# LIBRARIES
# The kit's libraries of one corner and, for the top, the tile's shift view of the same corner.
foreach lib [concat $::env(HANDOFF_KIT_LIBS) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# The port budgets count from the mean register arrival, which needs the tree counted as built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_VIEW)
puts "handoff view $::env(HANDOFF_VIEW) done"
