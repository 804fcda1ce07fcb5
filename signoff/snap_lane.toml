include = "signoff/snap_lane.limits.toml"
design = "designs/snap_lane.json"

[files]
synth = "build/snap_lane/synth.v"
odb = "build/snap_lane/6_final.odb"
gds = "build/snap_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snap_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snap_lane.shift.sdc"]

# The divider flops sit on the raw clk_core pin, which shift mode declares
# as well
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

# North ports: 40% of the core period outside the lane
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# wd_stall carries the assumed budget of the write-detect inputs
[[timing.port]]
name = "wd*"
modes = ["func"]
input_ns = [0.0, 1.50]
output_ns = [0.0, 1.50]

[[timing.port]]
name = "sr*"
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.75]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# The lane on its own, for the drain timing, st_owned_count and the returns
# that the top bench cannot observe
[[extra_bench]]
top = "snap_lane_tb"
files = ["model/snap_model_pkg.sv", "tb/snap_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drain", "+test=gather", "+test=abort", "+test=reset_half", "+test=reset_other", "+test=quiet_time",
            "+test=gather_rate", "+test=same_word", "+test=return_merge"]

# Scan is stitched after placement; the RTL ties scan_out low and leaves
# scan_in and scan_en unread
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next and at each chain's end"

# Each reset pin enters only the first stage of its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q_reg"]
modes = ["func"]
reason = "asynchronous reset pin into its plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_half_n"]
to = ["u_half_reset_sync.stage1_q_reg"]
modes = ["func"]
reason = "asynchronous reset pin into its plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_qtr_n"]
to = ["u_quarter_reset_sync.stage1_q_reg"]
modes = ["func"]
reason = "asynchronous reset pin into its plain two-flop synchronizer"

# A write address names a 64-bit word; its three low bits select the word
# inside a 64-byte segment, which the bitmap does not resolve
[[allow]]
what = "unread_input"
names = ["wd_addr0[0]", "wd_addr0[1]", "wd_addr0[2]", "wd_addr1[0]", "wd_addr1[1]", "wd_addr1[2]"]
reason = "the three low bits of a word address select a word inside a segment, and a segment is the bitmap's unit"
