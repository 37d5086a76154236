source flow/lib/common.tcl

read_libraries
read_verilog $::env(RESULTS_DIR)/synth.v
link_design xtc_top
read_sdc $::env(SDC_FILE)
check_setup -unconstrained_endpoints -no_clock

write_db $::env(RESULTS_DIR)/setup.odb
