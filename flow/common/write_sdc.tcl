# Resolved constraints of one level and mode

proc sdc_log {text} {
    puts "sdc: $text"
    flush stdout
}

proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "sdc: missing or empty file $path"
    }
    return $path
}

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set database [input_file $::env(SDC_DATABASE)]
set spef [input_file $::env(SDC_SPEF)]
set out $::env(SDC_OUT)
if {$level ni {ddc_tuner ddc_top}} {
    error "sdc: SDC_LEVEL must be ddc_tuner or ddc_top, not $level"
}
if {$mode ni {func shift}} {
    error "sdc: SDC_MODE must be func or shift, not $mode"
}
set name ${level}_$mode

# Read the routed level at the slow corner
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {$level eq "ddc_tuner"} {
    lappend libraries $sram_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
    lappend libraries $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
        build/ddc_tuner/ddc_tuner_slow.lib
}
read_db $database
foreach library $libraries {
    read_liberty [input_file $library]
}

# Read the sign-off extraction
# An extraction of an older layout misses the nets and pins that the router has since changed,
# and the budgets would then count from a clock tree without its wires.
tee -variable messages "read_spef $spef"
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    set age [expr {[file mtime $spef] < [file mtime $database] ? ", and it is older than $database" : ""}]
    error "sdc: $spef does not fit the routed database$age: $line"
}
sdc_log "$name: read $database, $spef and [llength $libraries] libraries"

# Resolve the port budgets against the built clock tree
# The mode's case analysis ties the tuners' scan and test pins, which their model leaves free.
# The clock tree that the budgets count from is not affected, so the timer's note on tied
# model pins is silenced in the top (STA-3793).
set sdc [input_file constraints/$level.$mode.sdc]
if {$level eq "ddc_top"} {
    suppress_message STA 3793
}
set ::clock_tree_built 1
tee -variable messages "read_sdc $sdc"
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    error "sdc: $sdc is not clean: $line"
}
set_propagated_clock [all_clocks]

# Write under a temporary name, so that a file that fails its checks is not left behind
file mkdir [file dirname $out]
set partial $out.partial
file delete $out
write_sdc -digits 6 $partial

# Check the written file
set handle [open $partial]
set written [read $handle]
close $handle
foreach pattern {{^\s*source\M} {at_mean_arrival} {/opt\M}} {
    if {[regexp -line "^.*$pattern.*$" $written line]} {
        file delete $partial
        error "sdc: $out still depends on the sign-off installation: $line"
    }
}
foreach command {create_clock set_input_delay set_output_delay set_propagated_clock} {
    set count [regexp -all -line "^\\s*$command\\M" $written]
    if {$count == 0} {
        file delete $partial
        error "sdc: $out has no $command line"
    }
    dict set counts $command $count
}

# Check that every case of the mode came through
set handle [open $sdc]
set source_text [read $handle]
close $handle
set cases [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+?)\}?\]} $source_text]
if {![llength $cases]} {
    error "sdc: $sdc holds no set_case_analysis on a port"
}
foreach {all value port} $cases {
    set pattern "^\\s*set_case_analysis\\s+$value\\s+\\\[get_ports\\s+\\{?[string map {[ \\[ ] \\]} $port]\\}?\\\]"
    if {![regexp -line $pattern $written]} {
        file delete $partial
        error "sdc: $out does not hold $port at $value"
    }
}
file rename $partial $out
sdc_log "$name: wrote $out"
sdc_log [format "%s: %d clocks, %d input and %d output delays, %d cases" $name \
    [dict get $counts create_clock] [dict get $counts set_input_delay] [dict get $counts set_output_delay] \
    [expr {[llength $cases] / 3}]]
