# ddc_top after a metal-only ECO
include = ["signoff/ddc_top.limits.toml", "signoff/parts/ddc_top.toml"]
design = "designs/ddc_top.json"
name = "ddc_top-eco"

# The trial ECO changes no function, so the netlist to prove against is the level's own. Its
# layout is made with make eco-top ECO_TOP_EDITS=eco/trial_top.txt ECO_TOP_BUILD=build/eco-trial-top,
# since build/eco-top holds release 3.1's.
[files]
synth = "build/synth-top/ddc_top.v"
def = "build/eco-trial-top/final.def"
gds = "build/eco-trial-top/final.gds"

[frozen]
start = "build/ddc_top/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "a metal-only ECO rewires spare cells that the routed top already holds, so every cell, fill cell and pin stays where it was"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
