# Worst setup paths of the top under one library set

proc paths_log {text} {
    puts "library_paths: $text"
    flush stdout
}

proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "library_paths: missing or empty file $path"
    }
    return $path
}

set library_set $::env(LIBCMP_LIBRARY)
if {$library_set ni {platform kit}} {
    error "library_paths: LIBCMP_LIBRARY must be platform or kit, not $library_set"
}
set out $::env(LIBCMP_OUT)
set path_count [expr {[info exists ::env(LIBCMP_PATHS)] ? $::env(LIBCMP_PATHS) : 20}]
set follow [expr {[info exists ::env(LIBCMP_FOLLOW)] ? $::env(LIBCMP_FOLLOW) : ""}]
set sdc [input_file $::env(LIBCMP_SDC)]
set corner slow_1p08V_125C

# Choose the libraries of the slow corner
# The platform's folder has none of the two SRAMs, so the SRAM views come from the kit in both
# sets, looked up the way sign-off looks them up: the platform's folder first, then the kit's.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(LIBCMP_CELL_LIBRARY)] && $::env(LIBCMP_CELL_LIBRARY) ne ""} {
    set cell_library $::env(LIBCMP_CELL_LIBRARY)
} elseif {$library_set eq "kit"} {
    set cell_library $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
} else {
    set cell_library $platform_dir/sg13g2_stdcell_$corner.lib
}
set records [list [list libcmp 1 $library_set]]
set libraries [list $cell_library]
lappend records [list library cell $library_set $cell_library]
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    set platform_view $platform_dir/${sram}_$corner.lib
    if {$library_set eq "platform" && [file exists $platform_view]} {
        set view $platform_view
        set origin platform
    } else {
        set view $kit_dir/sg13g2_sram/lib/${sram}_$corner.lib
        set origin kit
    }
    lappend libraries $view
    lappend records [list library sram $origin $view]
    paths_log "$sram from the $origin, $view"
}
foreach library $libraries {
    read_liberty [input_file $library]
}
paths_log "read [llength $libraries] libraries of the $library_set set, cells from $cell_library"

# Link the netlists
set tuner_netlist [input_file $::env(LIBCMP_TUNER_NETLIST)]
set top_netlist [input_file $::env(LIBCMP_TOP_NETLIST)]
read_verilog $tuner_netlist
read_verilog $top_netlist
link_design ddc_top
lappend records [list input netlist $tuner_netlist] [list input netlist $top_netlist]
paths_log "linked ddc_top from $tuner_netlist and $top_netlist"

# Read the extraction, the tuner's once for each instance
set top_spef [input_file $::env(LIBCMP_TOP_SPEF)]
set tuner_spef [input_file $::env(LIBCMP_TUNER_SPEF)]
read_spef $top_spef
set instances {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
foreach instance $instances {
    read_spef -path $instance $tuner_spef
}
lappend records [list input spef $top_spef] [list input spef $tuner_spef]
paths_log "read $top_spef, and $tuner_spef at [join $instances {, }]"

# Read the constraints
read_sdc $sdc
lappend records [list input sdc $sdc]
paths_log "read $sdc"

# Worst slack
set worst [worst_slack -max]
if {$worst eq "" || [string match -nocase *inf* $worst] || abs($worst) > 1e20} {
    error "library_paths: no constrained setup path"
}
lappend records [list worst [format %.4f $worst]]
paths_log [format "setup slack %.3f" $worst]

# Turn one report_checks text into path dictionaries
# A report line is a stage (numbers, edge, pin and cell), an adjustment (numbers and words) or a
# heading. The launch clock runs up to the startpoint's clock pin, and the capture clock follows
# the data arrival time.
proc parse_report {text} {
    set paths {}
    set state outside
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            if {$state ne "outside"} {
                error "library_paths: a path before $start has no slack line"
            }
            set path [dict create start $start end "" group "" stages {} adjusts {} arrival "" required ""]
            set state heading
            continue
        }
        if {$state eq "outside"} {
            if {[string match "No paths found*" $line]} continue
            error "library_paths: report line not understood outside a path: $line"
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            dict set path end $end
            continue
        }
        if {[regexp {^Path Group: (.+)$} $line -> group]} {
            dict set path group [string trim $group]
            continue
        }
        if {[regexp {^Path Type: (\S+)} $line -> type]} {
            if {$type ne "max"} {
                error "library_paths: path type $type, not max"
            }
            continue
        }
        if {[regexp {^\s+\(} $line] || [regexp {^\s*Cap\s+Slew} $line] || [regexp {^-+$} $line]} {
            if {$state eq "heading" && [regexp {^-+$} $line]} {
                set state launch
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack $slack
            lappend paths $path
            set state outside
            continue
        }
        if {$state eq "summary"} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
            dict set path arrival $time
            set state capture
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time$} $line -> time]} {
            dict set path required $time
            set state summary
            continue
        }
        if {[regexp {^\s*((?:-?[0-9.]+\s+){2,4})([\^v])\s+(\S+)\s+\(([^)]+)\)$} $line -> figures edge pin cell]} {
            set figures [regexp -all -inline {\S+} $figures]
            set load -
            switch [llength $figures] {
                4 { lassign $figures load slew delay time }
                3 { lassign $figures slew delay time }
                default { lassign $figures delay time; set slew - }
            }
            set start [dict get $path start]
            set section $state
            if {$state eq "launch" && $pin eq $start} {
                set section data
                set state data
            } elseif {$state eq "launch" && [string first "$start/" $pin] == 0} {
                set state data
            }
            dict lappend path stages [list $section $pin $cell [expr {$edge eq "^" ? "rise" : "fall"}] $load $slew $delay $time]
            continue
        }
        if {[regexp {^\s*((?:-?[0-9.]+\s+){1,2})(\S.*)$} $line -> figures description]} {
            set figures [regexp -all -inline {\S+} $figures]
            if {[llength $figures] == 1} {
                set figures [list 0.0 [lindex $figures 0]]
            }
            dict lappend path adjusts [list $state [string trim $description] {*}$figures]
            continue
        }
        error "library_paths: report line not understood: $line"
    }
    if {$state ne "outside"} {
        error "library_paths: the report ends inside a path"
    }
    return $paths
}

proc report_text {args} {
    sta::redirect_string_begin
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 4 {*}$args
    return [sta::redirect_string_end]
}

# Find a pin or a top-level port by its exact name, with no pattern matching on the brackets
proc pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "library_paths: no pin or port $name in this netlist"
    }
    return $pin
}

proc path_records {kind index path} {
    set found [list [list path $kind $index [dict get $path group] [dict get $path slack] [dict get $path arrival] \
        [dict get $path required] [dict get $path start] [dict get $path end]]]
    foreach stage [dict get $path stages] {
        lappend found [list stage $kind $index {*}$stage]
    }
    foreach adjust [dict get $path adjusts] {
        lappend found [list adjust $kind $index {*}$adjust]
    }
    return $found
}

# Find the worst paths, one for each endpoint, over every path group
set text [report_text -group_path_count $path_count -endpoint_path_count 1]
set ranked [lsort -real -index 0 [lmap path [parse_report $text] {list [dict get $path slack] $path}]]
set paths [lmap pair [lrange $ranked 0 $path_count-1] {lindex $pair 1}]
set raw [open [file rootname $out].rpt w]
puts -nonewline $raw $text
set index 0
foreach path $paths {
    incr index
    lappend records {*}[path_records worst $index $path]
}
paths_log "wrote the [llength $paths] worst setup paths of [llength [sta::path_group_names]] path groups"

# Time the other set's paths again through exactly the same pins and edges
# Each path is given as its launch clock pin, every data pin, and the endpoint, so that the report
# returns that path alone, with this library set's delays.
if {$follow ne ""} {
    set handle [open [input_file $follow]]
    set followed {}
    foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 1] ne "worst"} continue
        set index [lindex $fields 2]
        switch [lindex $fields 0] {
            path { dict set followed $index [dict create start [lindex $fields 7] end [lindex $fields 8] stages {}] }
            stage { dict with followed $index { lappend stages [lrange $fields 3 6] } }
        }
    }
    close $handle
    if {[dict size $followed] == 0} {
        error "library_paths: $follow holds no worst paths to follow"
    }
    dict for {index path} $followed {
        set launch {}
        set data {}
        foreach stage [dict get $path stages] {
            switch [lindex $stage 0] {
                launch { lappend launch $stage }
                data { lappend data $stage }
            }
        }
        if {[llength $data] < 2} {
            error "library_paths: path $index of $follow has [llength $data] data stages"
        }
        set first [expr {[llength $launch] ? [lindex $launch end] : [lindex $data 0]}]
        set through [lrange $data [expr {[llength $launch] ? 0 : 1}] end-1]
        set last [lindex $data end]
        set options [list -[lindex $first 3]_from [pin_named [lindex $first 1]]]
        foreach stage $through {
            lappend options -[lindex $stage 3]_through [pin_named [lindex $stage 1]]
        }
        lappend options -[lindex $last 3]_to [pin_named [lindex $last 1]]
        set text [report_text {*}$options -group_path_count 1]
        set found [parse_report $text]
        puts -nonewline $raw $text
        if {[llength $found] != 1} {
            lappend records [list missing $index [dict get $path start] [dict get $path end]]
            paths_log "path $index ([dict get $path start] to [dict get $path end]) was not found again"
            continue
        }
        lappend records {*}[path_records followed $index [lindex $found 0]]
    }
    paths_log "timed the [dict size $followed] paths of $follow again"
}
close $raw

# Write the records
lappend records [list end [llength [lsearch -all -index 0 $records path]]]
set handle [open $out.partial w]
foreach record $records {
    puts $handle [join $record "\t"]
}
close $handle
file rename -force $out.partial $out
paths_log "wrote $out"
