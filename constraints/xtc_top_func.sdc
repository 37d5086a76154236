# CLOCKS
create_clock -name rx_clk -period 889 [get_ports rx_clk]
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
set_input_delay {*}$rx_outside -max 400 [get_ports scan_en]
set_input_delay {*}$rx_outside -max 400 [get_ports -regexp {scan_in\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 [get_ports -regexp {scan_in\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_output_delay {*}$rx_outside -max 400 [get_ports -regexp {scan_out\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_output_delay {*}$rx_outside -min 0 [get_ports -regexp {scan_out\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_input_delay {*}$fab_outside -max 400 [get_ports {scan_in[66]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[66]}]
set_output_delay {*}$fab_outside -max 400 [get_ports {scan_out[66]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[66]}]
