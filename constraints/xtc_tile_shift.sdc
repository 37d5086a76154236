# CLOCK
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival rx_clk]

# SCAN
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {rx_rst_n grp_en adc_sample[*] tx_symbol[*] xchg_i[*] err_sign[*] err_valid reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {xchg_e_o[*] xchg_w_o[*] eq_data[*] eq_valid reg_rvalid reg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
