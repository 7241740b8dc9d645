# Load check of a resolved SDC in plain OpenSTA

proc load_log {text} {
    puts "sdc_load: $text"
    flush stdout
}

proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "sdc_load: missing or empty file $path"
    }
    return $path
}

set level $::env(LOAD_LEVEL)
set sdc [input_file $::env(LOAD_SDC)]
if {$level ni {ddc_tuner ddc_top}} {
    error "sdc_load: LOAD_LEVEL must be ddc_tuner or ddc_top, not $level"
}

# Read the kit's own libraries of one corner
# The kit ships its SRAM views at -55 C for the fast corner, so they stand in at -40 C.
set corner [expr {[info exists ::env(LOAD_CORNER)] ? $::env(LOAD_CORNER) : "slow"}]
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corner_names $corner]} {
    error "sdc_load: LOAD_CORNER must be slow or fast, not $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram_corner.lib]
if {$level eq "ddc_top"} {
    lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
}
foreach library $libraries {
    read_liberty [input_file $library]
}
load_log "read [llength $libraries] libraries of the $cell_corner corner"

# Link the final netlists
set netlists [list [input_file $::env(LOAD_TUNER_NETLIST)]]
if {$level eq "ddc_top"} {
    lappend netlists [input_file $::env(LOAD_TOP_NETLIST)]
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level
load_log "linked $level from [join $netlists { and }]"

# Read the sign-off extraction, the tuner's once for each instance in the top
set tuner_spef [input_file $::env(LOAD_TUNER_SPEF)]
if {$level eq "ddc_tuner"} {
    read_spef $tuner_spef
    load_log "read $tuner_spef"
} else {
    set top_spef [input_file $::env(LOAD_TOP_SPEF)]
    read_spef $top_spef
    set instances {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
    foreach instance $instances {
        read_spef -path $instance $tuner_spef
    }
    load_log "read $top_spef, and $tuner_spef at [join $instances {, }]"
}

# Read the constraints
read_sdc $sdc
load_log "read $sdc"

# Time setup and hold
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Report both figures, or say that a side has none
# A side without a constrained path reports an infinite slack.
foreach {side label} {max setup min hold} {
    set slack [worst_slack -$side]
    if {$slack eq "" || [string match -nocase *inf* $slack] || abs($slack) > 1e20} {
        load_log "$label slack none"
    } else {
        load_log [format "%s slack %.3f" $label $slack]
    }
}
