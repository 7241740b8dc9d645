# Tool bindings: the only place where the make targets name the synthesis, layout, simulation and
# equivalence tools
SIM        := tools/sim
PNR        := tools/pnr
SYNTH      := gatesyn
EQUIV      := eqcheck
THREADS    ?= 4
export THREADS
