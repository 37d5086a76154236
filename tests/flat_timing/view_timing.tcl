source [file join [file dirname [info script]] common.tcl]

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set label "[dict get {top views tile tile} $level] $mode $corner"
file mkdir $out_dir
set result [dict create level $level mode $mode corner $corner faults {}]

# INPUTS
# The top reads the tile's LEF as well as its Liberty. The LEF makes the tile a block, so the SDC helper leaves
# the tiles' clock pins out of the mean clock arrival, as sign-off does.
require_env {FLAT_LIBS FLAT_SDC FLAT_NETLIST FLAT_SPEF TECH_LEF SC_LEF}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
set libs $::env(FLAT_LIBS)
if {$level eq "top"} {
  require_env {FLAT_TILE_LIB FLAT_MACRO_LEF}
  lappend lefs $::env(FLAT_MACRO_LEF)
  lappend libs $::env(FLAT_TILE_LIB)
}
require_files [concat $lefs $libs $::env(FLAT_SDC) $::env(FLAT_NETLIST) $::env(FLAT_SPEF)]
dict set result inputs [list netlist $::env(FLAT_NETLIST) spef $::env(FLAT_SPEF) sdc $::env(FLAT_SDC) \
  tile_lib [expr {$level eq "top" ? $::env(FLAT_TILE_LIB) : ""}]]

# LIBRARIES AND NETLIST
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design [dict get {top xtc_top tile xtc_tile} $level]

if {$level eq "top"} {
  set tiles [get_cells u_tile_g*_w*]
  if {[llength $tiles] != 16} {
    fail "found [llength $tiles] tiles, not 16"
  }
  foreach tile $tiles {
    if {[get_property $tile ref_name] ne "xtc_tile" || [get_lib_cells -quiet -of_objects $tile] eq ""} {
      fail "[get_full_name $tile] is not linked to the tile's Liberty"
    }
  }
}

# PARASITICS AND CONSTRAINTS
read_spef $::env(FLAT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REFERENCE PINS
reference_pins
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $result reference $clock]} {
    fail "the SDC gave $clock no reference pin"
  }
  if {[level [get_pins [dict get $result reference $clock pin]]] ne "top"} {
    fail "the reference pin of $clock lies inside a tile"
  }
}

# UNCLOCKED REGISTERS AND ANNOTATION
with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count] && $count > 0} {
  dict lappend result faults "$count register clock pins without a clock"
}
check_annotation

# SLACK
slack_by_clock
if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  # FLAT TIMING'S PATHS
  # The timing correlation's second session of a scene times flat timing's worst path of each class again: at the
  # top with the tile's Liberty from the same start, through the same tile pins and to the same end, where these lie
  # at the top; the tile alone between the same two registers, for the paths inside the tiles.
  require_files [list $::env(FLAT_PATHS)]
  set file [open $::env(FLAT_PATHS)]
  set text [read $file]
  close $file
  if {[llength $text] != 3 || [lrange $text 0 1] ne {set result}} {
    fail "can't read $::env(FLAT_PATHS)"
  }
  set flat [lindex $text 2]
  if {![dict exists $flat class]} {
    fail "$::env(FLAT_PATHS) has no path classes"
  }
  dict set result inputs flat_paths $::env(FLAT_PATHS)
  dict for {class checks} [dict get $flat class] {
    if {($class eq "inside_tiles") != ($level eq "tile")} {
      continue
    }
    foreach side {max min} check {setup hold} {
      if {![dict exists $checks ${check}_path]} {
        continue
      }
      lassign [dict get $checks ${check}_path] start end
      set options {}
      if {$level eq "tile"} {
        if {![regsub {^u_tile_g\d+_w\d+/} $start {} start] || ![regsub {^u_tile_g\d+_w\d+/} $end {} end]} {
          fail "the flat path of $class $check from $start to $end does not lie inside a tile"
        }
        lappend options -from [start_object $start] -to [object $end]
      } else {
        if {![dict exists $checks ${check}_through]} {
          fail "$::env(FLAT_PATHS) gives no tile pins for the path of $class $check"
        }
        if {[dict exists $checks ${check}_through_fault]} {
          fail "flat timing's path of $class $check can't be followed: [dict get $checks ${check}_through_fault]"
        }
        set through [dict get $checks ${check}_through]
        if {![regexp {^u_tile_g\d+_w\d+/} $start]} {
          lappend options -from [start_object $start]
        } elseif {![llength $through]} {
          fail "the flat path of $class $check starts in a tile and crosses no tile pin"
        }
        foreach pin $through {
          lappend options -through [object $pin]
        }
        if {![regexp {^u_tile_g\d+_w\d+/} $end]} {
          lappend options -to [object $end]
        }
      }
      set slack [worst_slack $side {*}$options]
      dict set result reverse $class $check [figure $slack]
      if {$slack ne ""} {
        report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
          > [file join $out_dir ${class}_${check}_flat_path.rpt]
      }
    }
  }
} elseif {$level eq "top"} {
  sort_classes
} else {
  # Alone, the tile's paths between two of its registers stand for the flat check's inside_tiles class.
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
      }
    }
    if {$worst eq ""} {
      dict set result class inside_tiles $check none
      continue
    }
    lassign $worst slack start end
    dict set result class inside_tiles $check [figure $slack]
    dict set result class inside_tiles ${check}_path [list [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay $side -from $start -to $end \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir inside_tiles_$check.rpt]
  }
}

# RESULT
foreach clock {rx_clk fab_clk} {
  if {[dict exists $result clock $clock]} {
    puts "$label: $clock, setup [dict get $result clock $clock setup], hold [dict get $result clock $clock hold] ps"
  }
}
foreach key {class reverse} {
  if {![dict exists $result $key]} {
    continue
  }
  dict for {class checks} [dict get $result $key] {
    set figures [lmap check {setup hold} {expr {[dict exists $checks $check] ? [dict get $checks $check] : "-"}}]
    puts [format "%s: %-13s setup %7s ps, hold %7s ps%s" $label $class {*}$figures \
      [expr {$key eq "reverse" ? " on flat timing's path" : ""}]]
  }
}
save_result
exit [expr {[llength [dict get $result faults]] > 0}]
