# TOP CORNERS
# From the clock tree on, the top is timed at the slow corner (setup) and the fast one (hold) in one session, the
# tiles by their own slow and fast views.
proc read_top_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(TILE_SLOW_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(TILE_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
}

# Behind the tree the SDC is read with the tree built, so port budgets count from the mean register arrival.
proc load_top_stage {stage {clock_tree_built 1}} {
  read_top_corners
  read_db [result_path $stage.odb]
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(SDC_FILE)
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cell_choice
  free_delay_cells
}

# The inputs need some 80 ps of hold delay each. The kit's LVT delay cells, which the cell choice bars, give it
# with 1,500 cells where plain buffers took 4,300.
proc free_delay_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}
