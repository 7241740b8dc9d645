include = ["signoff/ddc_top.limits.toml", "signoff/parts/ddc_top.toml"]
design = "designs/ddc_top.json"

[files]
synth = "build/synth-top/ddc_top.v"
def = "build/ddc_top/final.def"
gds = "build/ddc_top/final.gds"
