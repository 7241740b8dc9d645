# ddc_top release 3.1: pair targets, a metal-only ECO of the routed 3.0 top
include = ["signoff/ddc_top.limits.toml", "signoff/parts/ddc_top.toml"]
design = "designs/ddc_top_eco.json"
name = "ddc_top-3.1"

[files]
synth = "build/eco/synth/ddc_top.v"
def = "build/eco-top/final.def"
gds = "build/eco-top/final.gds"

[frozen]
start = "build/ddc_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
reason = "release 3.1 rewires spare cells that the routed 3.0 top already holds, so every cell, fill cell and pin stays where it was"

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

# The edit list touches 14 nets (plan, "Release 3.1: pair targets")
[[goal]]
figure = "nets_rerouted"
max = 14
