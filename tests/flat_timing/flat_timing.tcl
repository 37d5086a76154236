set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set label "flat $mode $corner"
file mkdir $out_dir
set result [dict create mode $mode corner $corner parasitics $::env(FLAT_PARASITICS) faults {}]

proc save_result {} {
  global result out_dir
  set file [open [file join $out_dir result.tcl] w]
  puts $file [list set result $result]
  close $file
}

proc fail {text} {
  global result label
  puts "$label: $text"
  dict lappend result faults $text
  save_result
  exit 1
}

# INPUTS
# A netlist or SPEF older than its DEF, and a routed DEF older than the placement of its level, are left from an
# earlier run and count as missing.
foreach name {FLAT_LIBS FLAT_SDC FLAT_TILE_DEF FLAT_TOP_DEF FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF FLAT_TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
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

# CONSTRAINTS
# The port budgets are placed by at_mean_arrival once the tree counts as built. Flat, the mean is taken over the
# tiles' registers as well as the top's.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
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

# ANNOTATION
# The timer also lists drivers whose net has no load, such as the unused output of an adder cell, and those are
# not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open [file join $out_dir annotation.rpt] w]
puts $file $annotation
close $file

proc loaded {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $object]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}]
}

set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "none" && [loaded $driver]} {
      incr unannotated
    } elseif {$section eq "partial"} {
      incr partial
    }
  }
}
if {$section eq ""} {
  fail "no annotation count in the report, see [file join $out_dir annotation.rpt]"
}
dict set result unannotated $unannotated
dict set result partial $partial
puts "$label: $unannotated unannotated and $partial partly annotated drivers"

# SLACK BY CLOCK
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

foreach clock {rx_clk fab_clk} {
  foreach side {max min} check {setup hold} {
    dict set result clock $clock $check [figure [worst_slack $side -path_group $clock]]
  }
}
foreach side {max min} check {setup hold} {
  dict set result worst $check [figure [worst_slack $side]]
}

# PATH CLASSES
# Each endpoint's worst path is sorted by where it starts and ends. A filter on the start points would cost a
# search of the whole design for each class. Where a class also has a better path to the same endpoint, only the
# worse one is seen, so a class figure can read high but never low.
proc level {pin} {
  return [expr {[regexp {^(u_tile_g\d+_w\d+)/} [get_full_name $pin] -> tile] ? $tile : "top"}]
}

set classes {top_to_tile tile_to_top exchange inside_tiles top}
foreach side {max min} check {setup hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level $start]
    set to [level $end]
    if {$from eq "top"} {
      set class [expr {$to eq "top" ? "top" : "top_to_tile"}]
    } elseif {$to eq "top"} {
      set class tile_to_top
    } else {
      set class [expr {$from eq $to ? "inside_tiles" : "exchange"}]
    }
    if {$class eq "inside_tiles"} {
      if {![dict exists $result tile $to $check] || $slack < [dict get $result tile $to $check]} {
        dict set result tile $to $check $slack
      }
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  foreach class $classes {
    if {![dict exists $worst $class]} {
      dict set result class $class $check none
      continue
    }
    lassign [dict get $worst $class] slack start end
    dict set result class $class $check [figure $slack]
    dict set result class $class ${check}_path [list [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay $side -from $start -to $end \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir ${class}_$check.rpt]
  }
}
dict for {tile checks} [dict get $result tile] {
  dict for {check slack} $checks {
    dict set result tile $tile $check [figure $slack]
  }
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
if {$unannotated > 0 || $partial > 0} {
  dict lappend result faults "$unannotated unannotated and $partial partly annotated drivers"
}
foreach check {setup hold} {
  set slack [dict get $result worst $check]
  if {$slack ne "none" && $slack < 0} {
    dict lappend result faults "$check slack $slack ps"
  }
}
save_result
exit [expr {[llength [dict get $result faults]] > 0}]
