source flow/lib/common.tcl
source flow/xtc_top/corners.tcl
source flow/xtc_top/reports.tcl

# RELEASE 1.1 TOP
# The 1.0 top's routed database, unchanged, timed against the ECO'd tile's views on the open extraction.
load_top_stage final
read_spef -corner slow [result_path final_open.spef]
read_spef -corner fast [result_path final_open.spef]
file delete [result_path final.rpt]
report_stage final
report_corners final
report_top_timing final
report_clock_arrivals final
report_clock_corners final
