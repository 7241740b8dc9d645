# Scan flop swap

# Replace every sg13g2_dfrbp* flop by its sg13g2_sdfrbp* twin under the same name. The scan
# enable goes to the given port, and the scan data input to tie cells of at most tie_fanout
# loads, until the chains are stitched after placement.
proc swap_scan_flops {scan_enable tie_master tie_fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        error "scan enable port $scan_enable drives no net"
    }
    set tie [$db findMaster $tie_master]
    set tie_output ""
    foreach term [$tie getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            set tie_output [$term getName]
        }
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            lappend flops [list [$inst getName] $inst]
        }
    }
    set flops [lsort -index 0 $flops]
    puts "scan: swapping [llength $flops] flops"

    set count 0
    foreach pair $flops {
        lassign $pair name flop
        set master [[$flop getMaster] getName]
        set twin [$db findMaster [regsub {^sg13g2_d} $master sg13g2_sd]]
        if {$twin eq "NULL"} {
            error "no scan twin for $master ($name)"
        }

        # Tie cell for the next group of scan data inputs
        if {$count % $tie_fanout == 0} {
            set group [expr {$count / $tie_fanout}]
            set low_net [odb::dbNet_create $block scan_tie_low_$group]
            set low_cell [odb::dbInst_create $block $tie scan_tie_low_$group]
            [$low_cell findITerm $tie_output] connect $low_net
        }

        # Move every signal connection to the twin, then take over the name
        set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
        foreach iterm [$flop getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            set target [$scan_flop findITerm $pin]
            if {$target eq "NULL"} {
                error "$twin lacks pin $pin of $master"
            }
            $iterm disconnect
            $target connect $net
        }
        odb::dbInst_destroy $flop
        $scan_flop rename $name
        [$scan_flop findITerm SCE] connect $enable_net
        [$scan_flop findITerm SCD] connect $low_net
        incr count
    }
    puts "scan: $count flops swapped, [expr {($count + $tie_fanout - 1) / $tie_fanout}] tie cells added"
    return $count
}
