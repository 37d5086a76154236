# TILE PORT SLACK BY PIN GROUP
# The routed tile alone, timed at SS with its own SDC (TILE_SDC) and extracted wires, as the tile is signed off:
# the worst setup slack of the port paths of each pin group, for the derivation of the pin budgets.
foreach name {TILE_LIBS TILE_NETLIST TILE_SPEF TILE_SDC TILE_GROUP_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GROUP SLACK FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design xtc_tile
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(TILE_GROUP_SLACK) w]
puts $stream "group\tdirection\tslack_ps"
foreach {group direction ports} {
  adc_sample input {adc_sample[*]}
  tx_symbol input {tx_symbol[*]}
  xchg_i input {xchg_i[*]}
  xchg_e_o output {xchg_e_o[*]}
  xchg_w_o output {xchg_w_o[*]}
  eq output {eq_data[*] eq_valid}
  err input {err_sign[*] err_valid}
  reg_in input {reg_valid reg_write reg_addr[*] reg_wdata[*]}
  reg_out output {reg_rvalid reg_rdata[*]}
  rx_rst_n input {rx_rst_n}
  grp_en input {grp_en}
  scan_in input {scan_in[*]}
  scan_out output {scan_out[*]}
} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay max $option [get_ports $ports] -group_path_count 1]
  if {![llength $paths]} {
    puts "GROUP SLACK FAIL: no timed path $option $ports"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $stream [format "%s\t%s\t%.1f" $group $direction $slack]
  puts [format "group %-10s %-6s slack %7.1f ps" $group $direction $slack]
}
close $stream
