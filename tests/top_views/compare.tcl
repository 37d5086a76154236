if {$argc < 3} {
  puts "TOP VIEWS FAIL: give the folder, the tolerance in ps and the modes"
  exit 1
}
set modes [lassign $argv dir tolerance]
set faults {}
set rows {}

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
    lappend faults "$fault ($file)"
  }
  return $result
}

proc scene {mode corner} {
  return "$mode [string toupper $corner]"
}

proc value {result args} {
  return [expr {[dict exists $result {*}$args] ? [dict get $result {*}$args] : "none"}]
}

# SAFE SIDE
# The difference is the view's figure less the top's. A larger setup or hold requirement at an input, and a later
# latest clock-to-output, only tighten the chip's checks, so a positive difference errs on the safe side there. An
# earlier earliest clock-to-output tightens the chip's hold checks, so for it the safe side is negative.
proc safe_sign {direction check} {
  return [expr {$direction eq "output" && $check eq "hold" ? -1 : 1}]
}

proc check_name {direction check} {
  return [dict get {input,setup "setup requirement" input,hold "hold requirement"
    output,setup "clock-to-output max" output,hold "clock-to-output min"} $direction,$check]
}

# A release whose views must agree on every row sets TOP_VIEWS_AGREE_ALL, and a pessimistic row then fails too.
set agree_all [expr {[info exists ::env(TOP_VIEWS_AGREE_ALL)] && $::env(TOP_VIEWS_AGREE_ALL) eq "1"}]
set counts [dict create agree 0 pessimistic 0 optimistic 0]
set worst_pessimism {0 -}
set references {}

# CLASSES
# Each mode has sessions of its own. Setup rows come from SS and hold rows from FF. Bit by bit, the most optimistic
# difference of the class is kept, so that a bit the view reads optimistic is seen even where the class's worst
# figures agree.
foreach mode $modes {
  set sessions [dict create]
  foreach corner {ss ff} {
    dict set sessions $corner top [load [file join $dir $mode top_$corner result.tcl]]
    dict set sessions $corner view [load [file join $dir $mode view_$corner result.tcl]]
    foreach session {top view} {
      set found [value [dict get $sessions $corner $session] mode]
      if {$found ne $mode} {
        lappend faults "the $session session at [scene $mode $corner] in $dir/$mode timed mode $found, not $mode"
      }
    }
  }

  foreach check {setup hold} corner {ss ff} {
    set top [dict get $sessions $corner top]
    set view [dict get $sessions $corner view]
    foreach session {top view} {
      if {![dict exists [dict get $sessions $corner $session] class]} {
        lappend faults "no port figures from the $session session at [scene $mode $corner]"
      }
    }
    if {![dict exists $top class] || ![dict exists $view class]} {
      continue
    }
    dict for {class entry} [dict get $top class] {
      set direction [dict get $entry direction]
      set sign [safe_sign $direction $check]
      set name [check_name $direction $check]
      set own [value $top class $class $check]
      set other [value $view class $class $check]
      set where "$class $name at [scene $mode $corner]"
      if {![string is double -strict $own] || ![string is double -strict $other]} {
        lappend faults "$where has no figure in the [expr {[string is double -strict $own] ? "view" : "top"}]"
        lappend rows [list $class [scene $mode $corner] $name $own $other - - "no path"]
        continue
      }
      set difference [expr {$other - $own}]

      # Bit by bit
      set bit_worst ""
      set bit_name -
      dict for {port figures} [dict get $top port] {
        if {[dict get $figures class] ne $class || ![dict exists $figures $check]} {
          continue
        }
        if {![dict exists $view port $port $check]} {
          lappend faults "$port has no $check figure in the view at [scene $mode $corner]"
          continue
        }
        set bit [expr {[dict get $view port $port $check] - [dict get $figures $check]}]
        if {$bit_worst eq "" || $sign * $bit < $sign * $bit_worst} {
          set bit_worst $bit
          set bit_name $port
        }
      }

      dict for {port figures} [dict get $view port] {
        if {[dict get $figures class] eq $class && [dict exists $figures $check] && ![dict exists $top port $port $check]} {
          lappend faults "$port has a $check figure in the view and none in the top at [scene $mode $corner]"
        }
      }

      set optimism [expr {-$sign * $difference}]
      set bit_optimism [expr {$bit_worst eq "" ? 0 : -$sign * $bit_worst}]
      if {$optimism > $tolerance || $bit_optimism > $tolerance} {
        set verdict optimistic
        lappend faults [format "%s reads %.1f ps optimistic (worst bit %s, %.1f ps)" $where \
          [expr {max($optimism, 0)}] $bit_name $bit_optimism]
      } elseif {abs($difference) <= $tolerance} {
        set verdict agree
      } else {
        set verdict pessimistic
        if {$agree_all} {
          lappend faults [format "%s reads %.1f ps pessimistic" $where [expr {-$optimism}]]
        }
        if {-$optimism > [lindex $worst_pessimism 0]} {
          set worst_pessimism [list [expr {-$optimism}] "$class $name at [scene $mode $corner]"]
        }
      }
      dict incr counts $verdict
      lappend rows [list $class [scene $mode $corner] $name [format %.1f $own] [format %.1f $other] \
        [format %+.1f $difference] [expr {$bit_worst eq "" ? "-" : [format "%+.1f %s" $bit_worst $bit_name]}] $verdict]
    }
  }

  # CLASS COVERAGE
  # Both corners must name the same classes, and every class of one session must be in the other.
  foreach corner {ss ff} {
    set top [dict get $sessions $corner top]
    set view [dict get $sessions $corner view]
    if {![dict exists $top class] || ![dict exists $view class]} {
      continue
    }
    foreach {one other name} [list $top $view view $view $top top] {
      dict for {class entry} [dict get $one class] {
        if {![dict exists $other class $class]} {
          lappend faults "$class is missing from the $name session at [scene $mode $corner]"
        } elseif {[dict get $entry bits] != [dict get $other class $class bits]} {
          lappend faults "$class has [dict get $entry bits] bits in one session and\
            [dict get $other class $class bits] in the other at [scene $mode $corner]"
        }
      }
    }
  }

  # THROUGH PATHS AND UNUSED PORTS
  # No comparison of through paths is written, so any path from an input to an output fails the check.
  foreach check {setup hold} corner {ss ff} {
    foreach session {top view} {
      set count [value [dict get $sessions $corner $session] through $check]
      if {$count eq "none"} {
        lappend faults "no count of input to output paths from the $session session at [scene $mode $corner]"
      } elseif {$count ne "0"} {
        lappend faults "$session session at [scene $mode $corner] has $count input to output paths ($check)"
      }
    }
    lappend rows [list through [scene $mode $corner] "input to output ($check)" \
      [value [dict get $sessions $corner top] through $check] [value [dict get $sessions $corner view] through $check] \
      - - [expr {[value [dict get $sessions $corner top] through $check] eq "0" &&
                 [value [dict get $sessions $corner view] through $check] eq "0" ? "none in either" : "fail"}]]
  }
  foreach corner {ss ff} {
    set top [dict get $sessions $corner top]
    set view [dict get $sessions $corner view]
    if {![dict exists $top unused] || ![dict exists $view unused]} {
      continue
    }
    dict for {port state} [dict get $top unused] {
      set other [value $view unused $port]
      if {$state ne "none" || $other ne "none"} {
        lappend faults "$port should have no path, top $state and view $other at [scene $mode $corner]"
      }
      lappend rows [list $port [scene $mode $corner] "no path expected" $state $other - - \
        [expr {$state eq "none" && $other eq "none" ? "none in either" : "fail"}]]
    }
  }

  # REFERENCE PINS
  foreach corner {ss ff} {
    foreach session {top view} {
      set result [dict get $sessions $corner $session]
      if {[dict exists $result reference]} {
        dict for {clock entry} [dict get $result reference] {
          lappend references [format "%s %s %s: %s, late %s ps" [scene $mode $corner] $session $clock [value $entry pin] \
            [value $entry late]]
        }
      }
    }
  }
}

# TABLE
set format "%-18s %-9s %-26s %9s %9s %9s  %-24s %s"
set lines [list "The top's Liberty views against the top's own timing in [join $modes { and }] mode, in ps." \
  "Figures count from the clock edge at the clock port. The difference is the view's less the top's." ""]
lappend lines [format $format Class Scene Check Top View Difference "Worst bit" Verdict]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines "" "Reference pins of the port budgets" {*}$references
set text [join $lines \n]
puts $text
file mkdir $dir
set channel [open [file join $dir top_views.txt] w]
puts $channel $text
close $channel

# VERDICT
if {[llength $faults]} {
  puts "TOP VIEWS FAIL: [join $faults {; }]"
  exit 1
}
set summary "[dict get $counts agree] of [expr {[dict get $counts agree] + [dict get $counts pessimistic]}] rows within $tolerance ps"
if {[dict get $counts pessimistic]} {
  append summary [format ", %d pessimistic (most %.1f ps, %s)" [dict get $counts pessimistic] {*}$worst_pessimism]
}
puts "TOP VIEWS PASS: $summary, no input to output path in either"
