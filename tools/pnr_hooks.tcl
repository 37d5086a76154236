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
