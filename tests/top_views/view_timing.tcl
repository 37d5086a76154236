source [file join [file dirname [info script]] ports.tcl]

set mode $::env(TOP_VIEWS_MODE)
set corner $::env(TOP_VIEWS_CORNER)
set out_dir $::env(TOP_VIEWS_OUT)
set label "view $mode $corner"
file mkdir $out_dir
set result [dict create session view mode $mode corner $corner faults {}]

# INPUTS
require_env {TOP_VIEWS_VIEW TOP_VIEWS_SDC TOP_VIEWS_LIBRARY}
require_files [list $::env(TOP_VIEWS_VIEW) $::env(TOP_VIEWS_SDC)]
dict set result inputs [list view $::env(TOP_VIEWS_VIEW) sdc $::env(TOP_VIEWS_SDC)]

read_liberty $::env(TOP_VIEWS_VIEW)
set cell [get_lib_cells -quiet */xtc_top]
if {[llength $cell] != 1} {
  fail "$::env(TOP_VIEWS_VIEW) holds no single cell xtc_top"
}
set library [get_name [$cell liberty_library]]
if {$library ne $::env(TOP_VIEWS_LIBRARY)} {
  fail "$::env(TOP_VIEWS_VIEW) is library $library, not $::env(TOP_VIEWS_LIBRARY)"
}

# WRAPPER
# One instance of the view, each of its pins on a port of the same name, so that the SDC reads unchanged.
set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    fail "pin $name of the view is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file join $out_dir wrapper.v]
set file [open $wrapper w]
puts $file "module view_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  xtc_top u_view (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design view_wrapper

# CONSTRAINTS
# The SDC that the view was written from, with its clocks, uncertainties, derates, delays and loads. The view's
# delay arcs carry no derate, so the SDC's cell derates stand for the chip's OCV on the view instance.
# TOP_VIEWS_VIEW_DERATE=off times the view as a chip would that left them out.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
set derate [expr {[info exists ::env(TOP_VIEWS_VIEW_DERATE)] ? $::env(TOP_VIEWS_VIEW_DERATE) : "sdc"}]
if {$derate eq "off"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
} elseif {$derate ne "sdc"} {
  fail "TOP_VIEWS_VIEW_DERATE is $derate, not sdc or off"
}
dict set result derate $derate
reference_pins

# PORTS
port_timing
through_paths
print_classes
save_result
exit [expr {[llength [dict get $result faults]] > 0}]
