# A routed ECO layout with the nets that the fix changed highlighted, whole and zoomed onto the spare gates used.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set file [open $::env(PICTURE_ECO_NETS)]
set ::eco_nets [split [string trim [read $file]] \n]
close $file

# ZOOM
# The box around the drivers of the new nets, which are the spare gates.
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $::eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  set driver [$net getFirstOutput]
  if {![string match eco_* $name] || $driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [ord::microns_to_dbu 6.0]
set ::eco_area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]

gui::show "source [file join [file dirname [info script]] picture_eco_view.tcl]" false
