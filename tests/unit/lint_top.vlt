`verilator_config

// Scan is stitched in the layout, so the RTL leaves these open
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ddc_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ddc_top.sv" -match "*tuner_scan_out*"

// Kit models and the tuner partition are checked by their own owners
lint_off -file "*/libs.ref/*"
lint_off -file "*rtl/tuner/*"
