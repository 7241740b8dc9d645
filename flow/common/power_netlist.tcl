# Netlist and dump module of a stage for the power estimate

foreach variable {POWER_DB POWER_NETLIST POWER_DUMP POWER_DUMP_SCOPE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "power: $variable is not set"
    }
}
set database $::env(POWER_DB)
set netlist $::env(POWER_NETLIST)
set dump $::env(POWER_DUMP)
set scope $::env(POWER_DUMP_SCOPE)
if {![file exists $database]} {
    error "power: missing database $database"
}
read_db $database

# Leave out fill and decap cells, which have no signal pins
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            lappend fill_cells [$master getName]
        }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $fill_cells $netlist

# Write a module that dumps the level's nets and its cells' pins
# The VCD reader matches pins, not nets, so the dump goes one level into the cells. A list of the
# pins alone would leave out the models' inner wires, but it took the simulator minutes to build.
set handle [open $dump w]
puts $handle "module power_dump;"
puts $handle "  string file;"
puts $handle "  initial begin"
puts $handle "    if (!\$value\$plusargs(\"power_vcd=%s\", file))"
puts $handle "      \$fatal(1, \"power: no +power_vcd file given\");"
puts $handle "    \$dumpfile(file);"
puts $handle "    \$dumpvars(2, $scope);"
puts $handle "  end"
puts $handle "endmodule"
close $handle
puts "power: wrote $netlist and $dump for $scope from $database"
