# CLOCK TREE
# The tree builder spends skew on data paths unless a bound is given.
proc tree_skew_bound {skew} {
  return [list -max_skew $skew]
}

# PLACEMENT REPAIR
# Setup repair at placement moves no cells, so the bands keep the cells that the placer gave them.
proc fixed_cell_repair {} {
  return [list -skip_cell_moves]
}

# SETUP REPAIR ON ROUTES
# Before detailed routing the repair otherwise sizes every cell for slack and area, most of them on paths that
# already met. This keeps it to the cells of failing paths.
proc failing_path_repair {} {
  return [list -few_cells]
}

# The repair rebuilds cones of logic from the fastest cells unless told not to.
proc logic_keeping_repair {} {
  return [list -skip_remap]
}

# Setup repair gives slack beyond its margin away only under -spend_slack, and prices area alone unless a power
# test is set. Without the test it traded area for SLVT cells, so inputs are taken to toggle at random.
proc spend_slack_for_power {enable} {
  if {$enable} {
    set_opt_config -spend_slack 1
    set_power_test -vectorless
  } else {
    set_power_test -off
    reset_opt_config -spend_slack
  }
}

# HOLD REPAIR TO THE MARGIN
# The repair otherwise pads endpoints that already meet the hold margin, for coupling and variation that the
# margin covers. On the tile's port inputs each such buffer cost a setup path its margin.
proc margin_hold_repair {} {
  return [list -hold_missed_only]
}
