# Evaluator tile at the 1.10 GHz speed grade: the same layout as the 1.06 GHz
# grade's, timed at 909 ps
include = ["signoff/kgre_tile.limits.toml", "signoff/kgre_tile.common.toml"]

# The grade's settings come first, then the functional constraints that read them
[[mode]]
name = "func"
sdc = ["constraints/kgre_tile.grade_1g10.sdc", "constraints/kgre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgre_tile.shift.sdc"]

# Port budgets of the partition, derived from the top's bus register stages at 909 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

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
max = 6.63

# Faults of the own checks that time the finished tile at this grade's period
[[fault]]
name = "clock_leaf_without_parasitics"
build = "python3 tests/faults/spef_fault.py drop build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --net clknet_leaf_0_clock_root_tree"
command = "make clock-tree-tile GRADE=1g10"
says = "drivers have no parasitics, first clkbuf_leaf_0_clock_root_tree/Y"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]

[[fault]]
name = "accumulator_output_detour"
build = "python3 tests/faults/spef_fault.py load build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --pin 'u_cmac.acc_re[0]/QN' --ff 30"
command = "make accumulate-slack GRADE=1g10"
says = "the accumulator loop misses setup by"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]
