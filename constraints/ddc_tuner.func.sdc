# ddc_tuner functional mode

# Clock
create_clock -name clk -period 9.765625 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Hold scan shift off, as the interface requires in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so the tuner's reset comes through u_reset_sync.
set_case_analysis 0 [get_ports test_mode]

# Boundary
# The load is the wire from the far end of the pin cluster to the hub, about 650 um.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.114 [all_inputs]
set_load 0.114 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample input
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 3.906 $sample_inputs
# Rebudget: the hub's sample registers sit next to the tuner pins, so their data arrives 0.02 ns
# after the mean clock arrival at the earliest
set_input_delay {*}$outside -min 0.02 $sample_inputs

# Register writes
# Rebudget: address and data reload from the hub in every cycle and reach the pins with no margin
# for hold, while the valid keeps its first budget
set write_inputs [get_ports {reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 3.906 $write_inputs
set_input_delay {*}$outside -min 0.0 $write_inputs
set_input_delay {*}$outside -max 3.906 [get_ports reg_valid]
set_input_delay {*}$outside -min 0.1 [get_ports reg_valid]
set_output_delay {*}$outside -max 3.906 [get_ports reg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports reg_ready]

# Channel sample and power estimate
set channel_outputs [get_ports {iq_i[*] iq_q[*] iq_valid pwr_data[*] pwr_valid}]
set_output_delay {*}$outside -max 3.906 $channel_outputs
set_output_delay {*}$outside -min 0.0 $channel_outputs

# Reset
# The top drives rst_n from its own reset synchronizer on clk, so the pin keeps an ordinary
# budget and its recovery and removal checks at u_reset_sync.
# Rebudget: the top's reset tree reaches the four tuners within 3.27 ns, and the margin differed by
# 1.1 ns between instances at the first budget
set_input_delay {*}$outside -max 3.27 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Scan and test ports
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.906 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
# Rebudget: scan_in comes from the top's lockup latch, which opens half a period after the edge, and
# scan_out goes straight to a chip pin, so both take more of the period outside
set_input_delay {*}$outside -max 5.61 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.58 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
