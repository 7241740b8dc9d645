# Picture of an ECO's nets on the routed layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Highlight every net that the edit list touches
set handle [open $::env(ECO_EDITS)]
set nets {}
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] eq "connect"} {
        lappend nets [lindex $words 3]
    } elseif {[lindex $words 0] eq "net"} {
        lappend nets [lindex $words 1]
    }
}
close $handle
set block [ord::get_db_block]
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    gui::select Net [$net getName] "" 0
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -area $::env(AREA) -width $width $::env(IMAGE)
exit
