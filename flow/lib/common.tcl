# LIBRARIES
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
    read_lef $lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}] {
    read_liberty $lib
  }
}

# CORNERS
# From the clock tree on, each stage times the slow corner (setup) and the fast one (hold) in one session.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# CELL CHOICE
# Repair may pick LVT and SLVT cells of the usual drives. DFFHQx4 has no scan twin and SDFL is a falling-edge
# flop, so neither may appear once the scan flops are in.
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN* ICGx*DC_* *_ASAP7_75t_R *_ASAP7_75t_SRAM}
}

source flow/lib/classes.tcl
source flow/lib/vt.tcl

# STAGES
proc result_path {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

proc load_stage {stage} {
  read_timing_libraries
  read_db [result_path $stage.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cell_choice
}

# Behind the clock tree the SDC is read with the tree built, so port budgets count from the mean register arrival.
proc load_corner_stage {stage {clock_tree_built 0}} {
  read_corner_libraries
  read_db [result_path $stage.odb]
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(SDC_FILE)
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cell_choice
}

proc save_stage {stage} {
  write_db [result_path $stage.odb]
  write_def [result_path $stage.def]
}

# SETUP REPAIR ON ROUTES
# Setup is repaired first with every cell kept at its threshold voltage and no logic rebuilt, since rebuilt cones
# come back as SLVT cells. Only if endpoints still fail are other Vts allowed, on the cells of failing paths
# alone. Paths with slack then give back for power what they hold beyond the recovery margin, which covers the
# step from global routes to extracted wires. This is a setup repair that spends slack with power priced, because
# the plain power recovery keeps only changes that save area, so it never moves a cell off SLVT, and it aims some
# 7 ps past the margin on global routes. It changed no cell at either level. The repair also aims 1% of the
# period past its margin, and below that aim it speeds paths up with SLVT cells again, so the margin is lowered
# to the slack that the first passes reached less that 1%.
proc repair_setup_on_routes {recover_margin args} {
  set_opt_config -keep_sizing_vt 1
  repair_timing -setup -skip_vt_swap {*}[logic_keeping_repair] {*}$args
  reset_opt_config -keep_sizing_vt
  if {[info exists ::classes_stage]} {
    stage_classes $::classes_stage "after sizing at its Vt"
  }
  if {[worst_setup_slack] < 0} {
    repair_timing -setup {*}[failing_path_repair] {*}$args
  }
  if {[info exists ::classes_stage]} {
    stage_classes $::classes_stage "after repair with other Vts"
  }
  set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  set margin [expr {min($recover_margin, [worst_setup_slack] - 0.01 * $period)}]
  # Where an end that no repair can change misses, such as a port path through kept cells, the margin would
  # follow it down, and the recovery would hand every other path's slack away to that depth. A level may hold the
  # margin up with ::recover_least_margin.
  if {[info exists ::recover_least_margin]} {
    set margin [expr {max($margin, $::recover_least_margin)}]
  }
  puts [format "recovery: margin %.1f ps" $margin]
  spend_slack_for_power 1
  repair_timing -setup -setup_margin $margin {*}[logic_keeping_repair] {*}$args
  spend_slack_for_power 0
}

# The worst of the path groups' worst paths
proc worst_setup_slack {} {
  return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max] {get_property $path slack}]]
}

# REPORTS
proc report_stage {stage} {
  set report [result_path $stage.rpt]
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
  set file [open $report a]
  puts $file "\n[vt_share]"
  close $file
  puts "$stage: [vt_share]"
}

# Cells without taps, fill and blocks, as the Vt check counts them, and how many of them are SLVT
proc vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "cells: %d without taps and fill, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# The worst setup and hold end at each corner, and the hold TNS over both.
proc report_corners {stage} {
  set report [result_path $stage.rpt]
  foreach corner {slow fast} {
    set file [open $report a]
    puts $file "\ncorner $corner"
    close $file
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 -digits 1 >> $report
  }
  report_tns -min -digits 1 >> $report
}

# STAGE CHECKS
# A stage stops on an unconstrained endpoint, an unclocked or multiply clocked register, a timing loop or a
# supply net in more than one piece, so that a placed database never hides one.
proc check_stage_integrity {stage} {
  set report [result_path ${stage}_setup_check.rpt]
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    error "$stage: timing setup is not clean: $text"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "$stage: supply net $net is not connected: $message"
    }
  }
}
