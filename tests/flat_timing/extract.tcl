# INPUTS
foreach name {FLAT_DEF FLAT_NETLIST FLAT_SPEF FLAT_PARASITICS TECH_LEF SC_LEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(FLAT_MACRO_LEF)] ? $::env(FLAT_MACRO_LEF) : {}}]]
foreach file [concat $lefs $::env(FLAT_DEF)] {
  if {![file readable $file]} {
    puts "FLAT FAIL: missing input $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {$::env(FLAT_PARASITICS) eq "estimate"} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(FLAT_DEF)

# NETLIST
# Fill and tap cells have no timing and are left out, because the top alone holds about a million of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(FLAT_NETLIST)]
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# PARASITICS
# A placed layout has no wires, so its nets are estimated from placement with the platform's layer values.
switch $::env(FLAT_PARASITICS) {
  extract {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  estimate {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  default {
    puts "FLAT FAIL: unknown parasitics source $::env(FLAT_PARASITICS)"
    exit 1
  }
}
