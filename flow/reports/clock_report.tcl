package require json::write

set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
set label "clock report $corner"
set clocks {rx_clk fab_clk}

proc fail {text} {
  puts "$::label: FAIL $text"
  exit 1
}

# INPUTS
foreach name {TECH_LEF SC_LEF CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(CLOCK_LEFS)]
foreach file [concat $lefs $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# LAYOUT
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# The SDC is read with the tree counted as built, so that at_mean_arrival picks the register nearest the mean.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The flow's own definitions of the registers that count for the mean and of the port registers.
source flow/xtc_top/reports.tcl

# Latency midway between the early and late rising arrival, as the port budgets count it. The timer's text
# reports can't be captured in this tool, so the arrivals are read as pin properties.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [dict create count [llength $times] min $low mean $mean max $high skew [expr {$high - $low}]]
}

proc port_place {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name in the layout"
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] {
    lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}
  }]]]
  return [dict create port $name edge $edge layer [join $layers ,] \
    x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y]]
}

# FIGURES
set figures [dict create]
set port_cells [port_registers]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$clock is not defined"
  }
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "$clock has [llength $sources] sources, not one port"
  }
  set entry [port_place [get_full_name [lindex $sources 0]]]

  # Top registers
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    fail "$clock reaches no register"
  }
  set times [lmap pin $pins {latency $pin}]
  set registers [spread $times]
  set mean [dict get $registers mean]

  # Port registers
  set port_times {}
  set worst -1
  foreach pin $pins time $times {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_times $time
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {![llength $port_times]} {
    fail "$clock clocks no port register"
  }
  set ports [spread $port_times]
  dict set ports off_mean $worst
  dict set ports off_mean_pin $worst_pin

  # Tile clock pins
  set tiles [dict create count 0]
  set tile_pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      lappend tile_pins {*}[get_pins -quiet [get_full_name $cell]/[dict get $entry port]]
    }
  }
  if {[llength $tile_pins]} {
    set tile_times [lmap pin $tile_pins {latency $pin}]
    set tiles [spread $tile_times]
    dict set tiles lead_min [expr {$mean - [dict get $tiles max]}]
    dict set tiles lead_max [expr {$mean - [dict get $tiles min]}]
  }

  # Reference pin of the port budgets, as the SDC helper recorded its choice
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    fail "the SDC chose [llength $chosen] reference pins for $clock"
  }
  set reference_name [lindex [split [lindex $chosen 0] ,] 1]
  set reference_time [latency [get_pins $reference_name]]
  set budget_mean [mean_clock_arrival $clock]
  if {![string is double -strict $budget_mean] || $budget_mean == 0} {
    fail "no mean arrival of $clock from the SDC helper"
  }
  set offset [expr {round(10 * ($reference_time - $mean)) / 10.0}]
  set reference [dict create pin $reference_name latency $reference_time off_mean $offset \
    budget_mean $budget_mean]

  dict set figures $clock [dict create entry $entry registers $registers port_registers $ports tiles $tiles \
    reference $reference]
}

# TEXT
proc range_line {name stats} {
  return [format "  %-16s %4d, latency %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" $name \
    [dict get $stats count] [dict get $stats min] [dict get $stats mean] [dict get $stats max] [dict get $stats skew]]
}

set lines [list "$label" \
  "layout      $::env(CLOCK_DEF)" \
  "parasitics  $::env(CLOCK_SPEF)" \
  "constraints $::env(CLOCK_SDC)" \
  "libraries   [llength [lsearch -all -inline -not $::env(CLOCK_LIBS) *xtc_tile*]] of the kit,\
 [join [lsearch -all -inline $::env(CLOCK_LIBS) *xtc_tile*] " "]" ""]
dict for {clock clock_figures} $figures {
  dict with clock_figures {
    lappend lines $clock
    lappend lines [format "  %-16s port %s, %s edge, %s, at (%.3f, %.3f) um" entry [dict get $entry port] \
      [dict get $entry edge] [dict get $entry layer] [dict get $entry x] [dict get $entry y]]
    lappend lines [range_line registers $registers]
    lappend lines [range_line "port registers" $port_registers]
    lappend lines [format "  %-16s %.1f ps off the register mean at %s" "" [dict get $port_registers off_mean] \
      [dict get $port_registers off_mean_pin]]
    if {[dict get $tiles count]} {
      lappend lines [range_line "tile clock pins" $tiles]
      lappend lines [format "  %-16s lead the register mean by %.1f to %.1f ps" "" [dict get $tiles lead_min] \
        [dict get $tiles lead_max]]
    } else {
      lappend lines [format "  %-16s none" "tile clock pins"]
    }
    lappend lines [format "  %-16s %s at %.1f ps, %+.1f ps from the register mean (SDC helper's mean %.1f ps)" \
      "reference pin" [dict get $reference pin] [dict get $reference latency] [dict get $reference off_mean] \
      [dict get $reference budget_mean]]
    lappend lines ""
  }
}

# JSON
set nested [concat $clocks clocks entry registers port_registers tiles reference]

proc json_dict {values} {
  set members {}
  dict for {key value} $values {
    if {$key in $::nested} {
      lappend members $key [json_dict $value]
    } elseif {[string is integer -strict $value]} {
      lappend members $key $value
    } elseif {[string is double -strict $value]} {
      lappend members $key [format %.3f $value]
    } else {
      lappend members $key [json::write string $value]
    }
  }
  return [json::write object {*}$members]
}

# Both files are written only once every figure is in, so a failed session leaves none behind.
set base [file join $out_dir clocks_$corner]
set text [open $base.txt.part w]
puts $text [join $lines \n]
close $text
set json [open $base.json.part w]
puts $json [json_dict [dict create corner $corner unit ps layout $::env(CLOCK_DEF) parasitics $::env(CLOCK_SPEF) \
  constraints $::env(CLOCK_SDC) clocks $figures]]
close $json
file rename -force $base.txt.part $base.txt
file rename -force $base.json.part $base.json
puts [join $lines \n]
puts "$label: PASS [llength $clocks] clocks"
