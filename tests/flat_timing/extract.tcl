# INPUTS
foreach name {FLAT_DEF FLAT_NETLIST FLAT_SPEF FLAT_PARASITICS FLAT_LIBS TECH_LEF SC_LEF PLATFORM_DIR} {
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
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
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

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the extractor would take every via as a short. That
# halved the resistance of the tile's nets against sign-off's extraction, which takes the platform's values. They
# are read from the platform's setRC.tcl, in the libraries' units, and set on the cut layers before extraction.
proc set_via_resistance {} {
  set file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {![string match "*-via *" $line]} {
      continue
    }
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name value]} {
      puts "FLAT FAIL: can't read the via line '$line' of setRC.tcl"
      exit 1
    }
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      puts "FLAT FAIL: setRC.tcl names the cut layer $name, which the technology LEF lacks"
      exit 1
    }
    $layer setResistance [sta::resistance_ui_sta $value]
    incr count
  }
  if {!$count} {
    puts "FLAT FAIL: setRC.tcl gives no via resistance"
    exit 1
  }
}

# PARASITICS
# A placed layout has no wires, so its nets are estimated from placement with the platform's layer values.
switch $::env(FLAT_PARASITICS) {
  extract {
    set_via_resistance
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
