include = "signoff/kgre_tile.limits.toml"
design = "designs/kgre_tile.json"
patience = 30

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

# Coverage points that no input within the specification reaches
[[coverage.exclude]]
module = "kgre_rate"
text = ["if (p5_zero) begin"]
reason = "the noise term is at least 64 and Q is at least R squared, which is at least 1, so the product N Q is never zero"

[[coverage.exclude]]
module = "kgre_rsqrt"
text = ["end else if (pivot > $signed({4'd0, PIVOT_MAX})) begin"]
reason = "a pivot is at most its diagonal slot, 4 x 32,767 = 131,068, because each update subtracts a squared magnitude, so the upper clamp at 131,071 never acts"

[[coverage.exclude]]
module = "kgre_rsqrt"
text = ["if (rounded > {11'd0, ROOT_MAX}) begin"]
reason = "the rsqrt rule, evaluated for every clamped pivot from 256 to 131,071, gives at most 131,024, so the upper clamp at 131,071 never acts"

[[coverage.exclude]]
module = "kgre_tile_regs"
text = ["(shadow_off[e][15:0] == 16'h8000)", "(shadow_off[e][31:16] == 16'h8000)"]
reason = "Gram entries are saturated to the symmetric 16-bit range, so no entry that the dispatcher sends is -32,768"

[[coverage.exclude]]
module = "kgre_tile_regs"
text = ["select_b_re = (e < SIZE) ? $signed({1'b0, root[e % SIZE]}) : 18'sd0;"]
reason = "the schedule table selects a root as the second operand only for columns 0 to 7"

[[coverage.exclude]]
module = "kgre_tile_schedule"
text = ["default: word = 35'h000000000;"]
reason = "the step counter restarts after step 253, so no other step is looked up"

# Faults of the project's own checks on the finished tile
# A build step rewrites a copied file of the finished tile, or a patch breaks
# the RTL, and the check then runs on the copy.
[[fault]]
name = "scan_chain_skips_a_flop"
build = "python3 tests/faults/scan_netlist.py skip build/kgre_tile/results/asap7/kgre_tile/base/6_final.v build/kgre_tile/reports/asap7/kgre_tile/base/scan_chains.txt 0 3"
command = "make scan-sim-tile"
says = "chain 0: FAIL, its pattern shows after 2637 cycles inverted"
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
build = "python3 tests/faults/spef_fault.py drop build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --net clknet_leaf_0_core_clk"
command = "make clock-tree-tile"
says = "drivers have no parasitics, first clkbuf_leaf_0_core_clk/Y"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]

[[fault]]
name = "accumulator_output_detour"
build = "python3 tests/faults/spef_fault.py load build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef --pin 'u_cmac.acc_re[0]/QN' --ff 30"
command = "make accumulate-slack"
says = "the accumulator loop misses setup by"
needs = ["build/kgre_tile/results/asap7/kgre_tile/base/6_final.odb", "build/kgre_tile/results/asap7/kgre_tile/base/6_final.spef"]
