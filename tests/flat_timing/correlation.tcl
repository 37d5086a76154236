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

proc least {a b} {
  if {![string is double -strict $a] || ![string is double -strict $b]} {
    return none
  }
  return [format %.1f [expr {min($a, $b)}]]
}

# CLASSES
# Each session takes one path per endpoint, so each may miss a class's worst path where another class's path to
# the same endpoint is worse. Each class's worst path of either session is therefore timed in the other too, and a
# class's figure in a session is the worse of the two paths there. The gap is the figure with the tile's Liberty
# less the flat one, so a positive gap is a view that errs optimistic; it is taken for the class and for each of
# the two paths alone. inside_tiles is compared with the tile alone, and has no path of its own with the tile's
# Liberty.
foreach mode $modes {
  foreach corner {ss ff} {
    set scene "$mode [string toupper $corner]"
    set flat [load [file join $dir ${mode}_$corner result.tcl]]
    set views [load [file join $dir ${mode}_$corner views result.tcl]]
    set tile [load [file join $dir tile_${mode}_$corner result.tcl]]
    set views_again [load [file join $dir ${mode}_$corner flat_paths result.tcl]]
    set tile_again [load [file join $dir tile_${mode}_$corner flat_paths result.tcl]]
    foreach {session name} [list $flat flat $views "with the tile's Liberty" $tile "of the tile alone" \
      $views_again "with the tile's Liberty on flat timing's paths" $tile_again "of the tile alone on flat timing's paths"] {
      set found [value $session mode]
      if {$found ne $mode} {
        lappend faults "the session $name at $scene timed mode $found, not $mode"
      }
    }
    # The second sessions must time the scene as the first ones did.
    foreach {first again name} [list $views $views_again "with the tile's Liberty" $tile $tile_again "of the tile alone"] {
      foreach key {netlist spef sdc tile_lib} {
        if {[value $first inputs $key] ne [value $again inputs $key]} {
          lappend faults "the sessions $name at $scene read $key [value $first inputs $key] and [value $again inputs $key]"
        }
      }
      if {[value $first reference] ne [value $again reference]} {
        lappend faults "the sessions $name at $scene chose different reference pins"
      }
    }
    foreach class {top_to_tile tile_to_top exchange inside_tiles top} {
      set own_session [expr {$class eq "inside_tiles" ? $tile : $views}]
      set again_session [expr {$class eq "inside_tiles" ? $tile_again : $views_again}]
      foreach check {setup hold} {
        set own [value $own_session class $class $check]
        set other [value $flat class $class $check]
        set own_on_flat [value $again_session reverse $class $check]
        set flat_on_own [value $flat pair $class $check]
        foreach {figure name} [list $own "with the tile's Liberty" $other flat \
          $own_on_flat "with the tile's Liberty on flat timing's worst path" \
          $flat_on_own "flat on the worst path with the tile's Liberty"] {
          if {$figure eq "none"} {
            lappend faults "$class $check at $scene can't be measured $name"
          }
        }
        set class_own [least $own $own_on_flat]
        set class_other [least $other $flat_on_own]
        set gaps [list [gap $class_own $class_other] [gap $own $flat_on_own] [gap $own_on_flat $other]]
        set verdict "-"
        if {[lsearch -exact $gaps none] < 0} {
          set verdict agrees
          foreach value $gaps what {"the class" "the worst path with the tile's Liberty" "flat timing's worst path"} {
            if {$value > $tolerance} {
              set verdict optimistic
              lappend faults "$class $check at $scene reads $value ps optimistic on $what"
            }
          }
          if {$verdict eq "agrees" && [lindex $gaps 0] < -$tolerance} {
            set verdict pessimistic
          }
        }
        set path [value $own_session class $class ${check}_path]
        set flat_path [value $flat class $class ${check}_path]
        lappend rows [list $class $check $scene $own $flat_on_own $own_on_flat $other {*}$gaps \
          $verdict [join $path " to "] [join $flat_path " to "]]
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
# L is the worst path with the tile's Liberty and F flat timing's worst path, each timed in both sessions. A class's
# figure in a session is the worse of its two paths there.
set format "%-13s %-6s %-9s %8s %8s %8s %8s %7s %7s %7s  %-11s %s"
set lines [list "Timing correlation in [join $modes { and }] mode, in ps. L is the worst path with the tile's Liberty\
  (for inside_tiles, of the tile alone) and F flat timing's worst path. A gap is the figure with the tile's Liberty\
  less the flat one." ""]
lappend lines [format $format Class Check Scene "L lib" "L flat" "F lib" "F flat" "Gap" "Gap L" "Gap F" "" ""]
lappend lines [format $format "" "" "" "" "" "" "" "class" "" "" Verdict "Worst paths, L and F"]
foreach row $rows {
  lappend lines [format $format {*}[lrange $row 0 10] "[lindex $row 11]; [lindex $row 12]"]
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
puts "CORRELATION PASS: every class, and each class's worst path of either session, within $tolerance ps or pessimistic with the tile's Liberty"
