lassign $argv dir parasitics
set scenes [lrange $argv 2 end]
set faults [dict create]
set figures {}

# SCENES
# A scene that left no result, or whose timer exited non-zero without naming a fault, counts as failed.
foreach scene $scenes {
  lassign [split $scene /] mode corner
  set scene_dir [file join $dir ${mode}_$corner]
  set code_file [file join $scene_dir exit_code]
  set code none
  if {[file readable $code_file]} {
    set file [open $code_file]
    set code [string trim [read $file]]
    close $file
  }
  set result_file [file join $scene_dir result.tcl]
  if {![file readable $result_file]} {
    dict lappend faults "left no result (exit $code, see $scene_dir/sta.log)" $scene
    continue
  }
  source $result_file
  foreach fault [dict get $result faults] {
    dict lappend faults $fault $scene
  }
  if {$code ne "0" && ![llength [dict get $result faults]]} {
    dict lappend faults "timer exited with $code (see $scene_dir/sta.log)" $scene
  }
  if {[dict exists $result worst]} {
    lappend figures [format "%s/%s setup %s hold %s" $mode $corner [dict get $result worst setup] \
      [dict get $result worst hold]]
  }
}

# VERDICT
# Estimated wires never pass.
if {$parasitics ne "extract"} {
  dict set faults "parasitics estimated from placement, not extracted from routed layouts" {}
}
set text [join $figures ", "]
if {[dict size $faults]} {
  set lines {}
  dict for {fault where} $faults {
    lappend lines [expr {[llength $where] ? "$fault ([join $where {, }])" : $fault}]
  }
  puts "FLAT FAIL: [join $lines {; }][expr {$text eq "" ? "" : ". Worst slack: $text ps"}]"
  exit 1
}
puts "FLAT PASS: $text ps, every driver annotated"
