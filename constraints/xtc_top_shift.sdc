# CLOCKS
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN ON RX_CLK
set_input_delay {*}$rx_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$rx_outside -max 2000 [get_ports -regexp {scan_in\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 [get_ports -regexp {scan_in\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_output_delay {*}$rx_outside -max 2000 [get_ports -regexp {scan_out\[([0-9]|[1-5][0-9]|6[0-5])\]}]
set_output_delay {*}$rx_outside -min 0 [get_ports -regexp {scan_out\[([0-9]|[1-5][0-9]|6[0-5])\]}]

# SCAN ON FAB_CLK
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[66]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[66]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[66]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[66]}]

# FUNCTIONAL PORTS ON RX_CLK
set rx_inputs [get_ports {rx_rst_n adc_sample[*] tx_symbol[*] cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set rx_outputs [get_ports {dec_data[*] dec_valid[*] cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay {*}$rx_outside -max 2000 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 2000 $rx_outputs
set_output_delay {*}$rx_outside -min 0 $rx_outputs

# FUNCTIONAL PORTS ON FAB_CLK
set_input_delay {*}$fab_outside -max 2000 [get_ports {fab_rst_n pt_in_data[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {fab_rst_n pt_in_data[*]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {pt_out_data[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {pt_out_data[*]}]
