# ddc_top scan shift mode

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
# Hold shift enable on, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so every reset comes straight from the pin.
set_case_analysis 1 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data and scan ports
set clocked_inputs [get_ports {adc_data[*] adc_valid out_ready cfg_data[*] cfg_valid scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 12.0 $clocked_inputs
set_input_delay {*}$outside -min 0.0 $clocked_inputs
set clocked_outputs [all_outputs]
set_output_delay {*}$outside -max 12.0 $clocked_outputs
set_output_delay {*}$outside -min 0.0 $clocked_outputs

# Reset
# In test mode rst_n drives every register's reset directly. Bound its tree at the 12 ns
# port budget of this mode.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which stays high throughout test mode, in shift and capture
# cycles alike, so no release of it is timed against clk in this mode.
set_false_path -hold -from [get_ports rst_n]
