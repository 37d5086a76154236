# Pictures come from DEF in OpenROAD's viewer, which cannot read the router's databases.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set picture_script [file join [file dirname [info script]] picture_view.tcl]
gui::show "source $picture_script" false
