# SETUP CLASSES
# Failing setup endpoints sorted by stage pair: each path's start and end are named by their register or port with
# bit indices, the register's cell suffix and any pin dropped, so that all bits of one stage register fall in one
# class. A tile instance stands as "tile" and its pin. Each class gets its endpoint count and its worst slack.

proc class_name {pin} {
  set name [get_full_name $pin]
  # A tile's pin: the instance goes, its pin stays
  if {[regsub {^u_tile_g\d+_w\d+/} $name {tile/} name]} {
    regsub -all {\[\d+\]} $name {} name
    return $name
  }
  regsub {/[A-Z]+[0-9]*$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

# Writes the classes of up to limit failing endpoints, worst first, to file (appended) under a title.
proc report_setup_classes {file title {limit 20000}} {
  set classes [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set key "[class_name [get_property $path startpoint]] -> [class_name [get_property $path endpoint]]"
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] worst number
      dict set classes $key [list [expr {min($worst, $slack)}] [expr {$number + 1}]]
    } else {
      dict set classes $key [list $slack 1]
    }
    incr count
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [concat $value [list $key]]
  }
  set stream [open $file a]
  puts $stream "\n$title: $count failing setup endpoints in [dict size $classes] classes"
  foreach row [lsort -real -index 0 $rows] {
    lassign $row worst number key
    puts $stream [format "  %8.1f ps %6d  %s" $worst $number $key]
  }
  close $stream
  puts "$title: $count failing setup endpoints in [dict size $classes] classes"
}

# Each stage writes its classes before and after its setup repair to STAGE_classes.rpt.
proc stage_classes {stage when} {
  set file [result_path ${stage}_classes.rpt]
  if {$when eq "before repair"} {
    file delete $file
  }
  report_setup_classes $file "$stage, $when"
}
