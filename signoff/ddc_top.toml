include = "signoff/ddc_top.limits.toml"
design = "designs/ddc_top.json"
patience = 3

[files]
synth = "build/synth-top/ddc_top.v"
def = "build/ddc_top/final.def"
gds = "build/ddc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ddc_tuner"
lef = "build/ddc_tuner/ddc_tuner.lef"
gds = "build/ddc_tuner/final.gds"
lib = { slow = "build/ddc_tuner/ddc_tuner_slow.lib", typical = "build/ddc_tuner/ddc_tuner_typ.lib", fast = "build/ddc_tuner/ddc_tuner_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ddc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each top scan segment passes into a tuner's chain, open while clk is low, reset tied off"

# The reset pin asserts asynchronously and u_reset_sync releases it in two stages
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

# In shift mode test_mode bypasses the synchronizer, so the pin drives the resets directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pin itself as every reset, held inactive while shifting"
