# Kenema-GRE top at the 1.10 GHz speed grade: the same layout as the 1.06 GHz
# grade's, timed at 909 ps
include = ["signoff/kgre_top.limits.toml", "signoff/kgre_top.common.toml"]

# The tile as at the 1.06 GHz grade, with its run at this grade
[[macro]]
name = "kgre_tile"
lef = "$tile_views/kgre_tile.lef"
gds = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds"
lib = { slow = "$tile_views/kgre_tile_slow.lib", typical = "$tile_views/kgre_tile_typical.lib", fast = "$tile_views/kgre_tile_fast.lib" }
report = "build/signoff/kgre_tile_1g10/report.json"

# The grade's settings come first, then the functional constraints that read them
[[mode]]
name = "func"
sdc = ["constraints/kgre_top.grade_1g10.sdc", "constraints/kgre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgre_top.shift.sdc"]

# The grade fails if its core clock is left slower than 909 ps
[[goal]]
figure = "period_ns"
max = 0.909

# The workload runs at the grade's period, which the power check requires
[power]
workload = "test=workload +period_ns=0.909"

# Power budget of release 1.2 at the workload, at 909 ps
[[goal]]
figure = "power_mw"
max = 145.2

# Faults of the own checks that time the finished top at this grade's period
[[fault]]
name = "tile_result_port_detour"
build = "python3 tests/faults/spef_fault.py load build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --net res_toggle --ff 100"
command = "make flat-timing-sessions GRADE=1g10"
says = "flat slow: MISS setup slack"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.v", "build/kgre_top/results/asap7/kgre_top/base/6_final.spef", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.v", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]

[[fault]]
name = "top_clock_leaf_without_parasitics"
build = "python3 tests/faults/spef_fault.py drop build/kgre_top/results/asap7/kgre_top/base/6_final.spef --net clknet_leaf_0_clock_hub_tree"
command = "make clock-tree-top GRADE=1g10"
says = "drivers have no parasitics, first clkbuf_leaf_0_clock_hub_tree/Y"
needs = ["build/kgre_top/results/asap7/kgre_top/base/6_final.odb", "build/kgre_top/results/asap7/kgre_top/base/6_final.spef"]
