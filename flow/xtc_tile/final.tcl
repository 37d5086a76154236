source flow/lib/common.tcl

load_corner_stage eco 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog [result_path final.v]

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_path final.spef]
read_spef [result_path final.spef]
report_stage final
report_corners final
