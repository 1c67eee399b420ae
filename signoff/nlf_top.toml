include = "signoff/nlf_top.limits.toml"
design = "design.json"

# The lane's views: those of its final layout for sign-off; the early checks of the synthesized top,
# which run before the lane is routed, take the placed lane's (-D lane_views=views).
[vars]
lane_views = "final_views"

[files]
synth = "build/nlf_top/synth/synth.v"
def = "build/nlf_top/final.def"
gds = "build/nlf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_top.sdc"]
vars = { NLF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "nlf_lane"
lef = "build/nlf_lane/$lane_views/nlf_lane.lef"
gds = "build/nlf_lane/final.gds"
lib = { slow = "build/nlf_lane/$lane_views/nlf_lane_SS.lib", typical = "build/nlf_lane/$lane_views/nlf_lane_TT.lib", fast = "build/nlf_lane/$lane_views/nlf_lane_FF.lib" }

# Ports that the specification's budgets leave out. Scan pins face a tester's registers next to the
# pins and get 200 ps outside on both sides. The resets are asynchronous and bounded by set_max_delay,
# with a zero input delay only to start that bound.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-flop synchronizer in their own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_in_reset"]
reason = "ring node handshake: request into the core clock, acknowledge and the core reset level into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.core_error", "u_ring_node.core_data"]
reason = "words held still while the synchronized request or acknowledge that qualifies them is high"

# beats of three windows, empty windows in the middle of a beat, short windows back to back and
# three-end beats held at the outputs with register reads and core resets, LANE_ERRORS clears, the
# count field of last offset beats, table reads during runs of descriptors and a ring reset during a
# table read; design.json holds the twelve runs that the bench check allows
[[extra_bench]]
top = "nlf_tb"
files = ["tb/nlf_tb.sv"]
plusargs = ["+test=beats_three_ends", "+test=beats_start_empty", "+test=beats_short", "+test=beats_held", "+test=beats_follow", "+test=beats_pairs", "+test=tiles_parent", "+test=errors_clear", "+test=offset_count", "+test=descriptor_run", "+test=ring_reset_access", "+test=split_count"]
