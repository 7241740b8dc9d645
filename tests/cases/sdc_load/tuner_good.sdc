# ddc_tuner functional mode, budgets by hand

# Clock
create_clock -name clk -period 9.765625 [get_ports {clk}]
set_clock_uncertainty -setup 0.3 [get_clocks {clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk}]
set_propagated_clock [get_clocks {clk}]

# Mode
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

# Boundary
set inputs [get_ports {smp_data[*] smp_valid reg_addr[*] reg_wdata[*] reg_valid rst_n scan_in[*]}]
set outputs [get_ports {iq_i[*] iq_q[*] iq_valid pwr_data[*] pwr_valid reg_ready scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.114 $outputs

# Port delays
# The delays count from the clock edge at the pin, so each one adds about 1.8 ns of tree latency
# to the budget.
set_input_delay -clock clk -max 5.7 $inputs
set_input_delay -clock clk -min 1.9 $inputs
set_output_delay -clock clk -max 2.1 $outputs
set_output_delay -clock clk -min -1.8 $outputs
