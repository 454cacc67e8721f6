# Evaluator tile at the 1.06 GHz speed grade, the specification's
include = ["signoff/kgre_tile.limits.toml", "signoff/kgre_tile.common.toml"]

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

# Power budget of release 1.2 at the workload, at 943 ps
[[goal]]
figure = "power_mw"
max = 6.39

# Faults of the project's own checks on the finished tile
# A build step rewrites a copied file of the finished tile, or a patch breaks
# the RTL, and the check then runs on the copy.
[[fault]]
name = "scan_chain_skips_a_flop"
build = "python3 tests/faults/scan_netlist.py skip build/kgre_tile/results/asap7/kgre_tile/base/6_final.v build/kgre_tile/reports/asap7/kgre_tile/base/scan_chains.txt 0 3"
command = "make scan-sim-tile"
says = "chain 0: FAIL, its pattern shows after"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.v"]

[[fault]]
name = "result_toggle_without_reset"
patch = "tests/faults/reset_x_result_toggle.patch"
command = "make reset-x"
says = "reset-x kgre_tile: FAIL"

[[fault]]
name = "half_the_cells_slvt"
build = "python3 tests/faults/def_fault.py slvt build/kgre_tile/results/asap7/kgre_tile/base/6_final.def"
command = "make check-layout-tile"
says = "<=28.0 fail"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.def"]

[[fault]]
name = "clock_leaf_without_parasitics"
build = "python3 tests/faults/spef_fault.py drop build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --net clknet_leaf_0_clock_root_tree"
command = "make clock-tree-tile"
says = "drivers have no parasitics, first clkbuf_leaf_0_clock_root_tree/Y"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]

[[fault]]
name = "accumulator_output_detour"
build = "python3 tests/faults/spef_fault.py load build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --pin 'u_cmac.acc_re[0]/QN' --ff 30"
command = "make accumulate-slack"
says = "the accumulator loop misses setup by"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]
