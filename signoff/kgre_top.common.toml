# Kenema-GRE top: the sign-off configuration that both speed grades share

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

# Outputs and inputs that the AHB-Lite slave does not use
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never signals an error response, so HRESP is tied to OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are words at ahb_haddr[11:2], and a transfer is taken whenever HTRANS[1] is set (NONSEQ or SEQ), so these bits are not read"

# Crossings between the core and fabric clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.build_busy_level", "u_cdc.gram_valid_level", "u_cdc.error_flags", "u_cdc.u_result_counter.count"]
reason = "request and acknowledge of the configuration handshake, the registered status levels and sticky error flags, and the Gray-coded result count, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_grp_en", "u_cdc.held_scale", "u_cdc.held_noise", "u_cdc.held_rate_cap", "u_cdc.held_clear"]
reason = "fabric registers held stable while a request is open; the core takes them under the clock gate and error-clear select that follow from the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "u_cdc.core_running"]
reason = "the two reset ports enter their own reset synchronizers, and the core's running flag enters the fabric's synchronizer of the core reset"

# test_mode in the shift mode, where it is left free so that it is timed
[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test_mode is set before a scan test and held through it, so it is static at the clock gates of both clocks; the shift constraints bound its setup by the tester's period and hold it from each clock's arrival"

# The tiles' constant sum rate bit
[[crossing]]
scheme = "static"
from = ["g_tile[*].u_tile.res_rate[15]"]
reason = "the sum rate is saturated to 32,767, so bit 15 is always zero and the tile's timing view gives it no arc"

# The SRAMs have no characterized power. Each counts as 2 mW for power and IR drop,
# which sign-off adds to the nominal clock energy and leakage of their Liberty view.
[power]
macro_mw.fakeram_256x128 = 2.0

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
