include = "signoff/kgre_top.limits.toml"
design = "designs/kgre_top.json"
patience = 4

# The tile's views as the flow writes them; CI points this at its own build
[vars]
tile_views = "build/kgre_tile/abstract"

[files]
synth = "build/kgre_top/synth/kgre_top.v"
def = "build/kgre_top/results/asap7/kgre_top/base/6_final.def"
gds = "build/kgre_top/results/asap7/kgre_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "kgre_tile"
lef = "$tile_views/kgre_tile.lef"
gds = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds"
lib = { slow = "$tile_views/kgre_tile_slow.lib", typical = "$tile_views/kgre_tile_typical.lib", fast = "$tile_views/kgre_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kgre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgre_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in the functional mode, where scan_en holds the chains still and no
# scan output is read: the fabric chain takes the AHB-Lite budget, and the core
# chains, which cross the die from the south edge to their tiles, 100 ps outside
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# The SRAMs have no characterized power; each counts as 2 mW for power and IR drop
[power]
macro_mw.fakeram_256x128 = 2.0
