set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT is read first, so flops and clock buffers come out LVT and SLVT is left to the late paths.
set kit /opt/orfs/flow/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach lib $::env(SYNTH_BOX_LIBS) {
    read_liberty $lib
}
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, and the scan flops are put in by the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# LAYOUT ESTIMATE
# Port budgets count from the mean clock arrival, so the tree's delay is not charged to port paths.
# A leakage price of 0.15 keeps SLVT near 11% of the cells, which leaves room for repair under the 20% plan.
set_layout_estimate -figures {latency 0 leak_price 0.15}

# REGISTERS
# Every register keeps its RTL name and polarity, so the sign-off RTL check and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# DESIGN
set units $::env(SYNTH_UNITS)
if {[llength $units]} {
    set_keep_hierarchy $units
}
foreach box $::env(SYNTH_BOXES) {
    read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
set top $::env(SYNTH_TOP)
read_rtl -top $top $argv
link_design $top

# Clock gates are instantiated in the RTL. Hold them even where the enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
set out $::env(SYNTH_OUT)
file mkdir $out
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_count 20 >> $out/timing.rpt
write_register_record $out/registers.tsv

write_netlist -flat -paths $out/synth.v
