# Kenema-GRE top at the 1.06 GHz speed grade, the specification's
include = ["signoff/kgre_top.limits.toml", "signoff/kgre_top.common.toml"]

[[macro]]
name = "kgre_tile"
lef = "$tile_views/kgre_tile.lef"
gds = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds"
lib = { slow = "$tile_views/kgre_tile_slow.lib", typical = "$tile_views/kgre_tile_typical.lib", fast = "$tile_views/kgre_tile_fast.lib" }
# The tile's run at this grade, named so that the power and levels checks do
# not take the other grade's run, which stands in the same folder
report = "build/signoff/kgre_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/kgre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgre_top.shift.sdc"]

# Power budget of release 1.2 at the workload, at 943 ps
[[goal]]
figure = "power_mw"
max = 140.5

# Faults of the project's own checks on the finished top
# Each build step rewrites a copied file of the finished layouts or of the
# sign-off report, and the check then runs on it.
[[fault]]
name = "tile_scan_inputs_crossed"
build = "python3 tests/faults/scan_netlist.py cross build/kgre_top/results/asap7/kgre_top/base/6_final.v 3 4"
command = "make scan-sim-top"
says = "chain 3: FAIL, the pattern of chain 4 shows after"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.v", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.v"]

[[fault]]
name = "cell_in_the_keep_out"
build = "python3 tests/faults/def_fault.py keep-out build/kgre_top/results/asap7/kgre_top/base/6_final.def"
command = "make check-layout-top"
says = "top_keep_out_def_objects 1 =0 fail"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.def", "build/kgre_top/results/asap7/kgre_top/base/6_final.gds"]

[[fault]]
name = "tile_result_port_detour"
build = "python3 tests/faults/spef_fault.py load build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --net res_toggle --ff 100"
command = "make flat-timing-sessions"
says = "flat slow: MISS setup slack"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.v", "build/kgre_top/results/asap7/kgre_top/base/6_final.spef", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.v", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]

[[fault]]
name = "top_clock_leaf_without_parasitics"
build = "python3 tests/faults/spef_fault.py drop build/kgre_top/results/asap7/kgre_top/base/6_final.spef --net clknet_leaf_0_clock_hub_tree"
command = "make clock-tree-top"
says = "drivers have no parasitics, first clkbuf_leaf_0_clock_hub_tree/Y"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.odb", "build/kgre_top/results/asap7/kgre_top/base/6_final.spef"]
