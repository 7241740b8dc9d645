# Power estimate of a stage on the workload's activity
# OpenROAD runs this from the stage's DEF. The router's own power engine gave the flops 30 % less
# internal power than OpenSTA on equal activity and slews, and sign-off's figures come from OpenSTA.

proc power_log {text} {
    puts "power: $text"
    flush stdout
}

proc power_setting {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        error "power: $variable is not set"
    }
    return [string trim $::env($variable)]
}

proc power_input {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "power: missing or empty input $path"
    }
    return $path
}

set layout [power_input [power_setting POWER_DEF]]
set lefs [lmap lef [power_setting POWER_LEFS] {power_input $lef}]
set vcd [power_input [power_setting POWER_VCD]]
set sdc [power_input [power_setting POWER_SDC]]
set rc_settings [power_input [power_setting POWER_RC]]
set libraries [lmap library [power_setting POWER_LIBS] {power_input $library}]
set scope [power_setting POWER_SCOPE]
set out [power_setting POWER_OUT]
file mkdir $out

# Check the scope against the VCD's header before the long read
set handle [open $vcd]
set path {}
set scopes {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend path $name
        lappend scopes [join $path /]
    } elseif {[regexp {^\s*\$upscope} $line]} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\s*\$enddefinitions} $line]} {
        break
    }
}
close $handle
if {$scope ni $scopes} {
    error "power: scope $scope is not in $vcd, which starts with [lrange $scopes 0 3]"
}

# Read the layout and the typical corner's libraries
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $layout
read_sdc $sdc
set propagated [expr {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED) eq "1"}]
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Wires from the placement, or from an extraction where one is given
source $rc_settings
set spef [expr {[info exists ::env(POWER_SPEF)] ? [string trim $::env(POWER_SPEF)] : ""}]
if {$spef ne ""} {
    read_spef [power_input $spef]
    power_log "parasitics from $spef"
} else {
    estimate_parasitics -placement
    power_log "parasitics estimated from the placement"
}

# Annotate the activity
set start [clock seconds]
tee -variable messages "read_vcd -scope $scope $vcd"
power_log "read $vcd in [expr {[clock seconds] - $start}] s"
if {![regexp {Annotated ([0-9]+) pin activities} $messages -> pins] || $pins == 0} {
    error "power: the VCD scope $scope matches no pin of the design"
}
if {[regexp -line {^.*vcd period.*$} $messages line]} {
    error "power: the run's clock does not match the SDC ($line)"
}

# Check the share of pins with activity from the run
tee -quiet -variable annotation {report_activity_annotation -report_unannotated}
set handle [open $out/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "power: no annotation counts in $out/annotation.rpt"
}
set share [expr {double($annotated) / ($annotated + $unannotated)}]
set minimum_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.95}]
power_log [format "%d of %d pins annotated (%.1f %%)" $annotated [expr {$annotated + $unannotated}] \
    [expr {100.0 * $share}]]
if {$share < $minimum_annotated} {
    error [format "power: %.1f %% of pins annotated, fewer than %.0f %%; see %s" [expr {100.0 * $share}] \
        [expr {100.0 * $minimum_annotated}] $out/annotation.rpt]
}

# Report the groups
report_power > $out/power.rpt
report_power

# Write every instance's power
set scene [sta::cmd_scene]
set handle [open $out/instances.tsv w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $handle [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $handle

# Write how often each clock gate opens
# A gate opens in the cycles where its latched enable is high, and gives one pulse in each, so its
# output's pulses are counted against the clock's cycles. Gates are found by the kit's pin names,
# since this OpenSTA has no clock gate property.
set period [expr {[get_property [lindex [all_clocks] 0] period] * 1e-9}]
set handle [open $out/clock_gates.tsv w]
puts $handle "instance\tcell\topen\tenable_density\tgated_clock_density"
set gates 0
foreach gated [get_pins -quiet */GCLK] {
    set inst [get_cells -of_objects $gated]
    set name [get_full_name $inst]
    set enable [lindex [get_property [get_pins $name/GATE] activity] 0]
    set pulses [lindex [get_property $gated activity] 0]
    puts $handle [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        [format %.6f [expr {$pulses * $period / 2}]] $enable $pulses] \t]
    incr gates
}
close $handle
power_log "wrote $out/power.rpt, $out/instances.tsv and $out/clock_gates.tsv ($gates clock gates)"
