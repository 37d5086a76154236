source [file join [file dirname [info script]] ports.tcl]

set mode $::env(TOP_VIEWS_MODE)
set corner $::env(TOP_VIEWS_CORNER)
set out_dir $::env(TOP_VIEWS_OUT)
set label "top $mode $corner"
file mkdir $out_dir
set result [dict create session top mode $mode corner $corner faults {}]

# INPUTS
require_env {TOP_VIEWS_LIBS TOP_VIEWS_TILE_LIB TOP_VIEWS_TILE_LEF TOP_VIEWS_DEF TOP_VIEWS_SPEF TOP_VIEWS_SDC TECH_LEF SC_LEF}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(TOP_VIEWS_TILE_LEF)]
set libs [concat $::env(TOP_VIEWS_LIBS) $::env(TOP_VIEWS_TILE_LIB)]
require_files [concat $lefs $libs $::env(TOP_VIEWS_DEF) $::env(TOP_VIEWS_SPEF) $::env(TOP_VIEWS_SDC)]
dict set result inputs [list def $::env(TOP_VIEWS_DEF) spef $::env(TOP_VIEWS_SPEF) sdc $::env(TOP_VIEWS_SDC) \
  tile_lib $::env(TOP_VIEWS_TILE_LIB)]

# LAYOUT
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(TOP_VIEWS_DEF)

set tiles [get_cells u_tile_g*_w*]
if {[llength $tiles] != 16} {
  fail "found [llength $tiles] tiles, not 16"
}
foreach tile $tiles {
  if {[get_property $tile ref_name] ne "xtc_tile" || [get_lib_cells -quiet -of_objects $tile] eq ""} {
    fail "[get_full_name $tile] is not linked to the tile's Liberty"
  }
}

# PARASITICS AND CONSTRAINTS
# The views were written with the tree counted as built, so the budgets take their reference pins here too.
read_spef $::env(TOP_VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
reference_pins

with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count] && $count > 0} {
  dict lappend result faults "$count register clock pins without a clock"
}
check_annotation

# PORTS
port_timing
through_paths
print_classes
save_result
exit [expr {[llength [dict get $result faults]] > 0}]
