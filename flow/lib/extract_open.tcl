# PARASITICS AS SIGN-OFF EXTRACTS THEM
# The router's own extraction reads about 9% more capacitance than the open extractor, which sign-off runs, and
# hold looked about 5 ps better in the flow than at sign-off. The ECO stage and the timing views read this one.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would be a short. The platform's values
# from setRC.tcl are set on the cut layers first.
set file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name value]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "setRC.tcl names the cut layer $name, which the technology LEF lacks"
    }
    $layer setResistance [sta::resistance_ui_sta $value]
    incr vias
  } elseif {[string match "*-via *" $line]} {
    error "can't read the via line '$line' of setRC.tcl"
  }
}
close $file
if {!$vias} {
  error "setRC.tcl gives no via resistance"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
