# ddc_tuner abstract for the top

source flow/top/settings.tcl
set output $::env(ABSTRACT_OUT)

# Abstract the tuner's own database
if {[info exists ::env(TUNER_DB)] && [file exists $::env(TUNER_DB)]} {
    stage_log "abstracting $::env(TUNER_DB)"
    read_db $::env(TUNER_DB)
    write_abstract_lef -bloat_occupied_layers $output
    stage_log "wrote $output"
    exit 0
}

# Draw the planned outline
# Until the tuner has a floorplan, the top is sized from the planned outline with the ports
# on the south edge in a 400 um cluster at the east end and TopMetal1 supply straps.
stage_log "no tuner database, writing the planned outline [lindex $tuner_planned 0] x [lindex $tuner_planned 1]"
set width [expr {ceil([lindex $tuner_planned 0] / $site_width - 1e-6) * $site_width}]
set height [expr {ceil([lindex $tuner_planned 1] / $row_height - 1e-6) * $row_height}]
set ports {
    clk 1 INPUT rst_n 1 INPUT smp_data 24 INPUT smp_valid 1 INPUT
    iq_i 20 OUTPUT iq_q 20 OUTPUT iq_valid 1 OUTPUT pwr_data 16 OUTPUT pwr_valid 1 OUTPUT
    reg_valid 1 INPUT reg_addr 11 INPUT reg_wdata 32 INPUT reg_ready 1 OUTPUT
    scan_en 1 INPUT test_mode 1 INPUT scan_in 2 INPUT scan_out 2 OUTPUT
}
set pins {}
foreach {name bits direction} $ports {
    if {$bits == 1} {
        lappend pins $name $direction
    } else {
        for {set bit 0} {$bit < $bits} {incr bit} { lappend pins "$name\[$bit\]" $direction }
    }
}
set cluster 400.0
set pitch [expr {floor($cluster / ([llength $pins] / 2) / 0.48) * 0.48}]
set first_x [expr {floor(($width - $cluster) / 0.48) * 0.48 + $pitch}]

set lef [open $output w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $tuner_master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $tuner_master 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set x $first_x
foreach {name direction} $pins {
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal4 ;"
    puts $lef [format "        RECT %.3f 0 %.3f 0.8 ;\n    END\n  END %s" [expr {$x - 0.1}] [expr {$x + 0.1}] $name]
    set x [expr {$x + $pitch}]
}
set last_x [expr {$x - $pitch}]

# Supply straps on TopMetal1
set straps {}
for {set strap_x $top1_offset} {$strap_x + $top1_width < $width} {set strap_x [expr {$strap_x + $top1_pitch / 2}]} {
    lappend straps $strap_x
}
foreach {net use parity} {VDD POWER 0 VSS GROUND 1} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
    set index 0
    foreach strap_x $straps {
        if {$index % 2 == $parity} {
            puts $lef [format "        RECT %.3f 0 %.3f %.3f ;" $strap_x [expr {$strap_x + $top1_width}] $height]
        }
        incr index
    }
    puts $lef "    END\n  END $net"
}

# Obstructions
# Every layer up to Metal5 is taken by the tuner's own cells and wires, apart from a 1.2 um
# strip under the pin cluster on Metal4.
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER Metal4 ;\n      RECT 0 1.2 %.3f %.3f ;" $width $height]
puts $lef [format "      RECT 0 0 %.3f 1.2 ;" [expr {$first_x - 1.0}]]
puts $lef [format "      RECT %.3f 0 %.3f 1.2 ;" [expr {$last_x + 1.0}] $width]
puts $lef "    LAYER TopMetal1 ;"
set gap_x 0.0
foreach strap_x $straps {
    if {$strap_x - 1.64 > $gap_x} {
        puts $lef [format "      RECT %.3f 0 %.3f %.3f ;" $gap_x [expr {$strap_x - 1.64}] $height]
    }
    set gap_x [expr {$strap_x + $top1_width + 1.64}]
}
puts $lef [format "      RECT %.3f 0 %.3f %.3f ;" $gap_x $width $height]
puts $lef "  END\nEND $tuner_master\n\nEND LIBRARY"
close $lef
stage_log "wrote $output with [expr {[llength $pins] / 2}] pins at a $pitch um pitch and [llength $straps] supply straps"
