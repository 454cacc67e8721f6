include = "signoff/kgre_tile.limits.toml"
design = "designs/kgre_tile.json"

[files]
synth = "build/kgre_tile/synth/kgre_tile.v"
def = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.def"
gds = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kgre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgre_tile.shift.sdc"]

# Port budgets of the partition, derived from the top's bus register stages
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The sum rate saturates at 32,767 in Q7.9, so its top bit is always low
[[allow]]
what = "constant_output"
names = ["res_rate[15]"]
reason = "the sum rate is saturated to 32,767, so bit 15 of the 16-bit field is zero by specification"
