# ddc_tuner scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Hold scan shift on, so every scan flop loads its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset bypass on, so rst_n drives every reset directly as the tester expects.
set_case_analysis 1 [get_ports test_mode]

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
# Rebudget: the hub's sample registers sit next to the tuner pins and reach them with no margin
set_input_delay {*}$outside -max 16.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Register writes
set write_inputs [get_ports {reg_valid reg_addr[*] reg_wdata[*]}]
# Rebudget: the hub's write registers reach the pins with no margin for hold
set_input_delay {*}$outside -max 16.0 $write_inputs
set_input_delay {*}$outside -min 0.0 $write_inputs
set_output_delay {*}$outside -max 16.0 [get_ports reg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports reg_ready]

# Channel sample and power estimate
set channel_outputs [get_ports {iq_i[*] iq_q[*] iq_valid pwr_data[*] pwr_valid}]
set_output_delay {*}$outside -max 16.0 $channel_outputs
set_output_delay {*}$outside -min 0.0 $channel_outputs

# Reset
# In test mode rst_n reaches every reset pin without the synchronizer. It stays high throughout
# test mode, in shift and capture cycles alike, so no release of it is timed against clk here.
# The ordinary budget only bounds its paths to the reset pins.
set_input_delay {*}$outside -max 16.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Scan and test ports
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
# Rebudget: scan_in comes from the top's lockup latch, which opens half a period after the edge
set_input_delay {*}$outside -max 22.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
