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
# What the top takes outside each group of pins, in ps, counted from the mean clock arrival at the tile's
# registers. They were derived once, in the 3.0-1250 trial, from the routed tile alone at 600 ps (75% of the
# period) and from flat timing of both routed levels, the worst of the 16 tiles (tests/flat_timing/
# derive_budgets.py): a group whose flat paths keep 10 ps keeps 600 ps, and on a group short of that the tile
# takes the shortfall, held to its own 5 ps goal where it cannot shorten the path. Maratea-XTC physical plan,
# "Pin budgets of the 3.0-1250 speed grade", gives the figures. The tile's signoff configuration holds the same
# constants.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rx_clk]
set budget(adc_sample) 600
set budget(tx_symbol) 600
set budget(xchg_i) 600
set budget(xchg_e_o) 600
set budget(xchg_w_o) 600
set budget(eq) 605
set budget(err) 600
set budget(reg_in) 600
set budget(reg_out) 600
set budget(rx_rst_n) 600
set budget(grp_en) 600
set budget(scan_in) 600
set budget(scan_out) 655

# ADC SAMPLES AND TRANSMIT SYMBOLS
set_input_delay {*}$outside -max $budget(adc_sample) [get_ports {adc_sample[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_sample[*]}]
set_input_delay {*}$outside -max $budget(tx_symbol) [get_ports {tx_symbol[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_symbol[*]}]

# EXCHANGE
set_input_delay {*}$outside -max $budget(xchg_i) [get_ports {xchg_i[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xchg_i[*]}]
set_output_delay {*}$outside -max $budget(xchg_e_o) [get_ports {xchg_e_o[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xchg_e_o[*]}]
set_output_delay {*}$outside -max $budget(xchg_w_o) [get_ports {xchg_w_o[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xchg_w_o[*]}]

# EQUALIZER OUTPUT AND ERROR SIGNS
set_output_delay {*}$outside -max $budget(eq) [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$outside -min 0 [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$outside -max $budget(err) [get_ports {err_sign[*] err_valid}]
set_input_delay {*}$outside -min 0 [get_ports {err_sign[*] err_valid}]

# REGISTER BUS
set_input_delay {*}$outside -max $budget(reg_in) [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $budget(reg_out) [get_ports {reg_rvalid reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rvalid reg_rdata[*]}]

# RESET AND GROUP ENABLE
set_input_delay {*}$outside -max $budget(rx_rst_n) [get_ports rx_rst_n]
set_input_delay {*}$outside -min 0 [get_ports rx_rst_n]
set_input_delay {*}$outside -max $budget(grp_en) [get_ports grp_en]
set_input_delay {*}$outside -min 0 [get_ports grp_en]

# SCAN
# scan_en is held by case analysis in this mode; it keeps the scan inputs' budget.
set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
