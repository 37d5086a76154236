# LAYOUT
# The kit's libraries put timing groups on output pins, which the timer reports once for every cell.
suppress_message STA 1212
foreach lib $::env(HANDOFF_KIT_LIBS) {
  read_liberty $lib
}
unsuppress_message STA 1212
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The source SDC sets its port budgets from the mean register arrival, which needs the tree counted as built.
# The resolved SDC is read back as the chip will read it, with nothing added.
if {$::env(HANDOFF_STEP) eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RESOLVED)
} else {
  read_sdc $::env(HANDOFF_RESOLVED)
}

# SLACK
report_worst_slack -max -digits 4
report_tns -digits 4
report_worst_slack -min -digits 4
foreach clock [all_clocks] {
  puts "handoff clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}
puts "handoff sdc $::env(HANDOFF_STEP) done"
