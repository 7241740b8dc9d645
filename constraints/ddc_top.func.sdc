# ddc_top functional mode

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
# Hold the reset bypass off, so every reset comes through u_reset_sync.
set_case_analysis 0 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample input
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -max 3.9 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# Output stream
set stream_outputs [get_ports {out_data[*] out_chan[*] out_valid}]
set_output_delay {*}$outside -max 4.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -max 4.9 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Configuration link
set config_inputs [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -max 5.3 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max 5.3 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_ready]

# Scan and test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.9 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n asserts asynchronously and u_reset_sync retimes its release, so the pin has no clocked
# budget. Bound the wire to the synchronizer at the other ports' 4.9 ns.
set_max_delay 4.9 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous pin, whose release the synchronizer's two stages
# take care of.
set_false_path -hold -from [get_ports rst_n]
