source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set label "flat $mode $corner"
file mkdir $out_dir
set result [dict create mode $mode corner $corner parasitics $::env(FLAT_PARASITICS) faults {}]

# INPUTS
# A netlist or SPEF older than its DEF, and a routed DEF older than the placement of its level, are left from an
# earlier run and count as missing.
require_env {FLAT_HOLD_GOAL FLAT_LIBS FLAT_SDC FLAT_VIEW_RESULT FLAT_TILE_DEF FLAT_TOP_DEF FLAT_TILE_NETLIST FLAT_TOP_NETLIST
  FLAT_TILE_SPEF FLAT_TOP_SPEF}
require_files [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_VIEW_RESULT)]
foreach level {TILE TOP} {
  set def $::env(FLAT_${level}_DEF)
  if {![file readable $def]} {
    fail "missing layout $def"
  }
  foreach derived [list $::env(FLAT_${level}_NETLIST) $::env(FLAT_${level}_SPEF)] {
    if {![file readable $derived] || [file mtime $derived] < [file mtime $def]} {
      fail "$derived is missing or older than $def"
    }
  }
  set placed [expr {[info exists ::env(FLAT_${level}_PLACED)] ? $::env(FLAT_${level}_PLACED) : ""}]
  if {$placed ne "" && [file exists $placed] && [file mtime $placed] > [file mtime $def]} {
    fail "$def is older than $placed"
  }
  dict set result layout [string tolower $level] [file normalize $def]
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xtc_top

set tiles [lsort [lmap cell [get_cells u_tile_g*_w*] {get_full_name $cell}]]
if {[llength $tiles] != 16} {
  fail "found [llength $tiles] tiles, not 16"
}
foreach tile $tiles {
  if {[get_property [get_cells $tile] ref_name] ne "xtc_tile"} {
    fail "$tile is not linked to the tile's netlist"
  }
}

# PARASITICS
# The timer joins each tile's nets to the top's at the tile pins. Reading the top's SPEF again after the tiles'
# would replace the joined networks and leave every net across a tile edge partly annotated.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# SESSION WITH THE TILE'S LIBERTY
# The same scene, timed with the tiles as macros as sign-off times it, gives the reference pins and the paths to
# compare.
set file [open $::env(FLAT_VIEW_RESULT)]
set text [read $file]
close $file
if {[llength $text] != 3 || [lrange $text 0 1] ne {set result}} {
  fail "can't read $::env(FLAT_VIEW_RESULT)"
}
set views [lindex $text 2]
if {[llength [dict get $views faults]]} {
  fail "the session with the tile's Liberty failed: [join [dict get $views faults] {; }]"
}

# CONSTRAINTS
# Port budgets count from the pin that at_mean_arrival picks. With the tiles as macros their registers are left
# out of the mean, but flat they would count and move the pin, and every port path with it. So each call is
# answered with the pin of the session with the tile's Liberty, in a copy of the SDC kept as constraints.sdc.
proc reference {clock} {
  global views
  if {![dict exists $views reference $clock pin]} {
    error "the session with the tile's Liberty has no reference pin for $clock"
  }
  set name [dict get $views reference $clock pin]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name not found"
  }
  return [list -clock $clock -reference_pin $pin]
}

set file [open $::env(FLAT_SDC)]
set sdc [read $file]
close $file
regsub -all {\[at_mean_arrival\s+([^]\s]+)\]} $sdc {[reference \1]} sdc
if {[string first at_mean_arrival $sdc] >= 0} {
  fail "$::env(FLAT_SDC) calls at_mean_arrival in a form that the check can't follow"
}
set file [open [file join $out_dir constraints.sdc] w]
puts -nonewline $file $sdc
close $file

set ::clock_tree_built 1
if {[catch {read_sdc [file join $out_dir constraints.sdc]} message]} {
  fail "the SDC stopped: $message"
}
set_propagated_clock [all_clocks]

# UNCLOCKED REGISTERS
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set file [open [file join $out_dir unclocked.rpt] w]
puts $file $unclocked
close $file
set count [expr {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> number] ? $number : 0}]
dict set result unclocked $count
if {$count > 0} {
  dict lappend result faults "$count register clock pins without a clock"
}

check_annotation

# SLACK
slack_by_clock
sort_classes
dict for {clock entry} [dict get $views reference] {
  set pin [get_pins [dict get $entry pin]]
  dict set result reference $clock [dict create pin [dict get $entry pin] \
    early [figure [sta::pin_property $pin arrival_min_rise]] late [figure [sta::pin_property $pin arrival_max_rise]]]
}

# SIGN-OFF'S PATHS
# The worst path of each class with the tile's Liberty is timed again flat, from the same start, through the same
# tile pins and to the same end, where these lie at the top.
# Flat, a tile pin is a hierarchical pin, and two of them can share a top net with no cell between, which a search
# through both in turn never matches. Each is replaced by the tile's own cell pins on the port's net inside: the
# driver of an output, the loads of an input.
proc inside_pins {name} {
  set direction [get_property [object $name] direction]
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no cell pin on the net of $name inside the tile"
  }
  return $pins
}

dict for {class checks} [dict get $views class] {
  foreach side {max min} check {setup hold} {
    if {![dict exists $checks ${check}_path]} {
      continue
    }
    lassign [dict get $checks ${check}_path] start end
    set options {}
    if {![regexp {^u_tile_g\d+_w\d+/} $start]} {
      lappend options -from [start_object $start]
    }
    foreach pin [dict get $checks ${check}_through] {
      lappend options -through [inside_pins $pin]
    }
    if {![regexp {^u_tile_g\d+_w\d+/} $end]} {
      lappend options -to [object $end]
    }
    set slack [worst_slack $side {*}$options]
    dict set result pair $class $check [figure $slack]
    if {$slack ne ""} {
      report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > [file join $out_dir ${class}_${check}_views_path.rpt]
    }
  }
}

# The tile alone's worst path between two of its registers is timed again flat in each of the 16 tiles, and the
# worst of them kept, where the timing correlation gives the tile alone's result (FLAT_TILE_RESULT).
if {[info exists ::env(FLAT_TILE_RESULT)] && $::env(FLAT_TILE_RESULT) ne ""} {
  if {![file readable $::env(FLAT_TILE_RESULT)]} {
    fail "missing input $::env(FLAT_TILE_RESULT)"
  }
  set file [open $::env(FLAT_TILE_RESULT)]
  set text [read $file]
  close $file
  if {[llength $text] != 3 || [lrange $text 0 1] ne {set result}} {
    fail "can't read $::env(FLAT_TILE_RESULT)"
  }
  set alone [lindex $text 2]
  foreach side {max min} check {setup hold} {
    if {![dict exists $alone class inside_tiles ${check}_path]} {
      continue
    }
    lassign [dict get $alone class inside_tiles ${check}_path] start end
    set worst ""
    foreach tile $tiles {
      set options [list -from [start_object $tile/$start] -to [object $tile/$end]]
      set slack [worst_slack $side {*}$options]
      if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $options]
      }
    }
    if {$worst eq ""} {
      dict set result pair inside_tiles $check none
      continue
    }
    lassign $worst slack options
    dict set result pair inside_tiles $check [figure $slack]
    report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > [file join $out_dir inside_tiles_${check}_tile_path.rpt]
  }
}

# TILE PIN BUDGETS
if {[info exists ::env(FLAT_PIN_BUDGETS)] && $::env(FLAT_PIN_BUDGETS) ne "" && $mode eq "func" && $corner eq "ss"} {
  source [file join [file dirname [info script]] pin_budgets.tcl]
}

# VIOLATORS
report_check_types -violators -digits 1 > [file join $out_dir violators.rpt]

# VERDICT
foreach clock {rx_clk fab_clk} {
  set text [list $clock]
  foreach check {setup hold} {
    lappend text "$check [dict get $result clock $clock $check]"
  }
  puts "$label: [join $text {, }] ps"
}
foreach class $classes {
  puts [format "%s: %-13s setup %7s ps, hold %7s ps" $label $class [dict get $result class $class setup] \
    [dict get $result class $class hold]]
}
foreach check {setup hold} {
  set slack [dict get $result worst $check]
  if {$slack ne "none" && $slack < 0} {
    dict lappend result faults "$check slack $slack ps"
  }
}
# The speed grade's goal keeps flat hold at FF some picoseconds above zero (FLAT_HOLD_GOAL, in ps).
set hold [dict get $result worst hold]
if {$corner eq "ff" && $hold ne "none" && $hold >= 0 && $hold < $::env(FLAT_HOLD_GOAL)} {
  dict lappend result faults "hold slack $hold ps, under the goal of $::env(FLAT_HOLD_GOAL) ps"
}
save_result
exit [expr {[llength [dict get $result faults]] > 0}]
