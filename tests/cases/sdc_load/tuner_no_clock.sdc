# ddc_tuner functional mode without a clock

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {smp_data[*] smp_valid reg_addr[*] reg_wdata[*] reg_valid}]
set_load 0.114 [get_ports {iq_i[*] iq_q[*] iq_valid pwr_data[*] pwr_valid reg_ready}]
