# Tool bindings: the only place where the make targets name the synthesis, layout, simulation and
# equivalence tools
SIM        := tools/sim
PNR        := tools/pnr
SYNTH      := gatesyn
EQUIV      := eqcheck
THREADS    ?= 8
export THREADS
# Synthesis keeps the 4 threads that the recorded netlists were built with
SYNTH_THREADS := 4
# Simulator for layout netlists, with the cells' timing off
SIM_NETLIST := tools/sim_netlist
