# Evaluator tile: the sign-off configuration that both speed grades share

design = "designs/kgre_tile.json"
patience = 30

[files]
synth = "build/kgre_tile/synth/kgre_tile.v"
def = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.def"
gds = "build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds"

# Scan shift at the tester's rate, the same in every speed grade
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
