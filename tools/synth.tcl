# Synthesis of one level
# gatesyn tools/synth.tcl LEVEL OUT [NTAPS]

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: gatesyn tools/synth.tcl ddc_tuner|ddc_top OUT \[NTAPS\]"
    exit 2
}
lassign $argv level out ntaps
if {$level ni {ddc_tuner ddc_top}} {
    puts stderr "synth: unknown level $level"
    exit 2
}
if {$ntaps ne "" && $level ne "ddc_tuner"} {
    puts stderr "synth: NTAPS is a parameter of ddc_tuner and is never set from $level"
    exit 2
}

set root [file normalize [file join [file dirname [info script]] ..]]
# A patched copy of the sources (the ECO's) stands in for rtl/ when RTL_ROOT names it
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? [file normalize $::env(RTL_ROOT)] : $root}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
puts "synth: $level into $out with $threads threads"

# Libraries: the slow corner sets the units, macros come last
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_names {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $cell_lib
foreach sram $sram_names {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Technology and cell views, so that wires come from the layers
# These are the platform's views, which the layout and sign-off read too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_names {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Cells left to layout or never wanted
# Scan flops come from the swap after the floorplan, delay cells from hold repair, and the
# only latch is the clock gate that the RTL instantiates.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2
}
set_thread_count $threads

# Registers as written
# The rtl check of sign-off pairs registers by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay apart, so that every cell can be counted by unit
set_keep_hierarchy -all

# Sources
set files [lsort [glob $rtl_root/rtl/common/*.sv]]
lappend files {*}[lsort [glob $rtl_root/rtl/tuner/*.sv]]
set includes [list $rtl_root/rtl/tuner]
set options {}
if {$level eq "ddc_top"} {
    lappend files {*}[lsort [glob $rtl_root/rtl/top/*.sv]]
    lappend includes $rtl_root/rtl/top
    lappend options -blackbox ddc_tuner
}
if {$ntaps ne ""} {
    lappend options -parameter NTAPS=$ntaps
}
foreach folder $includes {
    lappend options -include $folder
}
read_rtl -top $level {*}$options {*}$files

# Keep the list for the reference of equivalence jobs
set list [open $out/sources.f w]
puts $list "--top $level"
foreach folder $includes {
    puts $list "-I $folder"
}
if {$ntaps ne ""} { puts $list "-G NTAPS=$ntaps" }
foreach file $files { puts $list $file }
close $list

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Units: the instances of the level's own module
set units {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set units [get_full_name $cell] [get_property $cell ref_name]
    }
}

# Build
# The tuner is built at high effort, which takes about 1% off its cells' area in the outline
# that 1.1 fixed. The top keeps medium effort, so its netlist stays that of release 2.0.
set effort [expr {$level eq "ddc_tuner" ? "high" : "medium"}]
puts "synth: effort $effort"
synthesize -effort $effort -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# Netlist and reference
set netlist $out/$level.v
write_netlist -flat -paths $netlist
write_reference -findings $out/$level.ref.findings $out/$level.ref.v
puts "synth: wrote $netlist"

# Count cells by unit from the netlist
# The first part of an instance name is the unit; cells outside every unit are the level's own.
set buffers {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell is_buffer]} {
        lappend buffers $name
    }
}
set text [read [set handle [open $netlist]]]
close $handle
array set count {}
set unit_names {}
foreach {match master instance} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master in {module input output wire assign}} continue
    set instance [string trimleft $instance \\]
    set unit "$level (own)"
    set head [lindex [split $instance .] 0]
    if {[dict exists $units $head]} {
        set unit "$head ([dict get $units $head])"
    }
    if {$unit ni $unit_names} {
        lappend unit_names $unit
        foreach key {cells flops buffers} { set count($unit,$key) 0 }
    }
    incr count($unit,cells)
    if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_sdfrbp* $master]} {
        incr count($unit,flops)
    }
    if {$master in $buffers} {
        incr count($unit,buffers)
    }
}
set report [open $out/cells_by_unit.txt w]
set columns {cells flops buffers}
puts $report [format "%-40s %8s %8s %8s %16s" unit {*}$columns "without buffers"]
foreach key $columns { set count(total,$key) 0 }
foreach unit [concat [lsort $unit_names] total] {
    if {$unit ne "total"} {
        foreach key $columns { incr count(total,$key) $count($unit,$key) }
    }
    puts $report [format "%-40s %8d %8d %8d %16d" $unit $count($unit,cells) $count($unit,flops) \
        $count($unit,buffers) [expr {$count($unit,cells) - $count($unit,buffers)}]]
}
close $report
if {$count(total,cells) == 0} {
    puts stderr "synth: no cells counted in $netlist"
    exit 1
}
puts "synth: $count(total,cells) cells, $count(total,flops) flops, counts in $out/cells_by_unit.txt"
