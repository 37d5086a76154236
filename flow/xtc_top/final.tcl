source flow/lib/common.tcl
source flow/xtc_top/corners.tcl
source flow/xtc_top/reports.tcl

load_top_stage eco

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog [result_path final.v]

# TIMING
# One set of extraction rules serves both corners, and each corner reads it, so that hold at FF sees the
# extracted wires too.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_path final.spef]
read_spef -corner slow [result_path final.spef]
read_spef -corner fast [result_path final.spef]
report_stage final
report_corners final
report_top_timing final
report_clock_arrivals final
report_clock_corners final
