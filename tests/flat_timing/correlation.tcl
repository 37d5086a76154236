if {$argc < 3} {
  puts "CORRELATION FAIL: give the folder, the tolerance in ps and the modes"
  exit 1
}
set modes [lassign $argv dir tolerance]
set faults {}
set rows {}

# A session's own faults, such as an unannotated net, leave its figures in doubt. Negative slack does not.
proc load {file} {
  global faults
  if {![file readable $file]} {
    lappend faults "no result in $file"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[llength $text] != 3 || [lrange $text 0 1] ne {set result}} {
    lappend faults "can't read $file"
    return {}
  }
  set result [lindex $text 2]
  foreach fault [expr {[dict exists $result faults] ? [dict get $result faults] : {}}] {
    if {![regexp {^(setup|hold) slack } $fault]} {
      lappend faults "$fault ($file)"
    }
  }
  return $result
}

proc value {result args} {
  return [expr {[dict exists $result {*}$args] ? [dict get $result {*}$args] : "none"}]
}

proc gap {views flat} {
  if {![string is double -strict $views] || ![string is double -strict $flat]} {
    return none
  }
  return [format %+.1f [expr {$views - $flat}]]
}

# CLASSES
# The gap is the figure with the tile's Liberty less the flat one, so a positive gap is a view that errs
# optimistic. inside_tiles is compared with the tile alone, and has no path of its own with the tile's Liberty.
foreach mode $modes {
  foreach corner {ss ff} {
    set scene "$mode [string toupper $corner]"
    set flat [load [file join $dir ${mode}_$corner result.tcl]]
    set views [load [file join $dir ${mode}_$corner views result.tcl]]
    set tile [load [file join $dir tile_${mode}_$corner result.tcl]]
    foreach {session name} [list $flat flat $views "with the tile's Liberty" $tile "of the tile alone"] {
      set found [value $session mode]
      if {$found ne $mode} {
        lappend faults "the session $name at $scene timed mode $found, not $mode"
      }
    }
    foreach class {top_to_tile tile_to_top exchange inside_tiles top} {
      foreach check {setup hold} {
        set own [value [expr {$class eq "inside_tiles" ? $tile : $views}] class $class $check]
        set other [value $flat class $class $check]
        set pair [expr {$class eq "inside_tiles" ? "-" : [value $flat pair $class $check]}]
        set class_gap [gap $own $other]
        set path_gap "-"
        if {$pair ne "-"} {
          set path_gap [gap $own $pair]
        }
        foreach {figure name} [list $own "with the tile's Liberty" $other flat $pair "flat on the same path"] {
          if {$figure eq "none"} {
            lappend faults "$class $check at $scene can't be measured $name"
          }
        }
        set verdict "-"
        if {$class_gap ne "none"} {
          set verdict [expr {$class_gap > $tolerance ? "optimistic" : $class_gap < -$tolerance ? "pessimistic" : "agrees"}]
          if {$verdict eq "optimistic"} {
            lappend faults "$class $check at $scene reads $class_gap ps optimistic"
          }
        }
        set path [value [expr {$class eq "inside_tiles" ? $tile : $views}] class $class ${check}_path]
        lappend rows [list $class $check $scene $own $other $class_gap $pair $path_gap $verdict \
          [join $path " to "]]
      }
    }
    if {![dict exists $views reference]} {
      continue
    }
    dict for {clock entry} [dict get $views reference] {
      lappend references [format "%s %s: %s, late %s ps with the tile's Liberty, %s ps flat" $scene \
        $clock [value $entry pin] [value $entry late] [value $flat reference $clock late]]
    }
  }
}

# TABLE
set format "%-13s %-6s %-9s %8s %8s %8s %10s %8s  %-12s %s"
set lines [list "Timing correlation in [join $modes { and }] mode, in ps. The gap is the figure with the tile's\
  Liberty less the flat one." ""]
lappend lines [format $format Class Check Scene Liberty Flat Gap "Same path" "Gap" Verdict "Worst path with Liberty"]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines "" "Reference pins"
if {[info exists references]} {
  lappend lines {*}$references
}
set text [join $lines \n]
puts $text
set channel [open [file join $dir correlation.txt] w]
puts $channel $text
close $channel

# VERDICT
if {[llength $faults]} {
  puts "CORRELATION FAIL: [join $faults {; }]"
  exit 1
}
puts "CORRELATION PASS: every class within $tolerance ps or pessimistic with the tile's Liberty"
