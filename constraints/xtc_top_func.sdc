# CLOCKS
# The compute clock's period, in ps, for the 3.0-1250 speed grade (1.25 GHz). Everything below that follows the
# period reads this variable.
set rx_period 800
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Functional mode holds the scan enable low, so scan muxes and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {rx_clk fab_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set fab_outside [at_mean_arrival fab_clk]

# ADC SAMPLES
set_input_delay {*}$rx_outside -max 320 [get_ports {adc_sample[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {adc_sample[*]}]

# TRANSMIT SYMBOLS
set_input_delay {*}$rx_outside -max 400 [get_ports {tx_symbol[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {tx_symbol[*]}]

# DECISIONS
set_output_delay {*}$rx_outside -max 400 [get_ports {dec_data[*] dec_valid[*]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {dec_data[*] dec_valid[*]}]

# CONFIGURATION
set_input_delay {*}$rx_outside -max 400 [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_input_delay {*}$rx_outside -min 0 [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_output_delay {*}$rx_outside -max 400 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_output_delay {*}$rx_outside -min 0 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]

# RECEIVE RESET
set_input_delay {*}$rx_outside -max 400 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_rst_n]

# PASS-THROUGH AND ITS RESET
set_input_delay {*}$fab_outside -max 500 [get_ports {pt_in_data[*] fab_rst_n}]
set_input_delay {*}$fab_outside -min 0 [get_ports {pt_in_data[*] fab_rst_n}]
set_output_delay {*}$fab_outside -max 500 [get_ports {pt_out_data[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {pt_out_data[*]}]

# SCAN
# Scan ports 0 to 65 shift on rx_clk and 66 on fab_clk.
set rx_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] \
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] \
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] \
  scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] \
  scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] \
  scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] \
  scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] \
  scan_in[57] scan_in[58] scan_in[59] scan_in[60] scan_in[61] scan_in[62] scan_in[63] scan_in[64] \
  scan_in[65]}
set rx_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] \
  scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] \
  scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] \
  scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] \
  scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] \
  scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] \
  scan_out[57] scan_out[58] scan_out[59] scan_out[60] scan_out[61] scan_out[62] scan_out[63] \
  scan_out[64] scan_out[65]}
set_input_delay {*}$rx_outside -max 400 [get_ports scan_en]
set_input_delay {*}$rx_outside -max 400 [get_ports $rx_scan_in]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 [get_ports $rx_scan_in]
set_output_delay {*}$rx_outside -max 400 [get_ports $rx_scan_out]
set_output_delay {*}$rx_outside -min 0 [get_ports $rx_scan_out]
set_input_delay {*}$fab_outside -max 400 [get_ports {scan_in[66]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[66]}]
set_output_delay {*}$fab_outside -max 400 [get_ports {scan_out[66]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[66]}]
