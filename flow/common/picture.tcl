# Layout picture from a DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width $::env(IMAGE)
