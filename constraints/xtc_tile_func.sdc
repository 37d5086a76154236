# CLOCK
# The compute clock's period, in ps, for the 3.0-1250 speed grade (1.25 GHz). Everything below that follows the
# period reads this variable.
set period 800
create_clock -name rx_clk -period $period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# MODE
# Functional mode holds the scan enable low, so scan muxes and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports rx_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# The tile keeps a quarter of the period on each side of its pins and the top gets the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rx_clk]
set port_delay [expr {0.75 * $period}]

# ADC SAMPLES AND TRANSMIT SYMBOLS
set_input_delay {*}$outside -max $port_delay [get_ports {adc_sample[*] tx_symbol[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_sample[*] tx_symbol[*]}]

# EXCHANGE
set_input_delay {*}$outside -max $port_delay [get_ports {xchg_i[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xchg_i[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {xchg_e_o[*] xchg_w_o[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xchg_e_o[*] xchg_w_o[*]}]

# EQUALIZER OUTPUT AND ERROR SIGNS
set_output_delay {*}$outside -max $port_delay [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$outside -min 0 [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$outside -max $port_delay [get_ports {err_sign[*] err_valid}]
set_input_delay {*}$outside -min 0 [get_ports {err_sign[*] err_valid}]

# REGISTER BUS
set_input_delay {*}$outside -max $port_delay [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {reg_rvalid reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rvalid reg_rdata[*]}]

# RESET AND GROUP ENABLE
set_input_delay {*}$outside -max $port_delay [get_ports {rx_rst_n grp_en}]
set_input_delay {*}$outside -min 0 [get_ports {rx_rst_n grp_en}]

# SCAN
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
