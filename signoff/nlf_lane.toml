include = "signoff/nlf_lane.limits.toml"
design = "designs/nlf_lane.json"

# the build folder, which a run elsewhere names by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/nlf_lane/synth/synth.v"
def = "$build/nlf_lane/final.def"
gds = "$build/nlf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_lane.sdc"]
vars = { NLF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Lane port budgets. Every link to the top is registered at both ends. A distribution register in the
# spine drives the lane input register over less than 40 um, so the top takes 600 ps (clock to output,
# its output buffer and the wire, and the skew between the two trees) and the lane keeps 400 ps less
# the 30 ps setup uncertainty. The earliest arrival is the fastest clock to output of a top register
# at FF, about 25 ps, taken as 20 ps. Progress, credit, error and scan outputs come straight from lane
# registers and get the same split. The same budgets hold in both modes.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The output stream runs through the spine to the east edge, where the specification leaves 450 ps
# outside for outputs and 400 ps for out_ready. The crossing of the spine and the east lane on M6 is
# given 250 ps, so the lane's outputs see 700 ps outside and out_ready arrives 650 ps after the clock.
[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.7]

# The ring hop from the top's node, or from the lane before, is one ring cycle, split as at the top's
# ring pins. Chain 1 of the scan runs on the ring clock too.
[[timing.port]]
name = "ring_lane_id"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_in_reset"]
reason = "ring node handshake: request into the core clock, acknowledge and the core reset level into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.core_error", "u_ring_node.core_data"]
reason = "words held still while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "static"
from = ["ring_lane_id"]
reason = "the lane number is tied in the top and never changes"

# LANE_CHILDREN_HI from the live count, whose halves tear across 65,536
[[fault]]
patch = "tests/faults/children_hi_live.patch"
fails = "bench"

# the same runs as the top's extra bench, with the top's RTL around the lane
[[extra_bench]]
top = "nlf_tb"
files = ["rtl/common/nlf_regfile_128x64.v", "rtl/top/nlf_descriptor_table.v", "rtl/top/nlf_error_collector.v", "rtl/top/nlf_input_register.v", "rtl/top/nlf_offset_prepare.v", "rtl/top/nlf_reset_sync.v", "rtl/top/nlf_staging_fifo.v", "rtl/top/nlf_tile_tracker.v", "rtl/top/nlf_top_registers.v", "rtl/top/nlf_validity_broadcast.v", "rtl/top/nlf_window_dealer.v", "rtl/top/nlf_window_serializer.v", "rtl/nlf_top.v", "rtl/models/fakeregfile_128x64.v", "tb/nlf_tb.sv"]
plusargs = ["+test=beats_three_ends", "+test=beats_start_empty", "+test=beats_short", "+test=beats_held", "+test=beats_follow", "+test=beats_pairs", "+test=tiles_parent", "+test=errors_clear", "+test=offset_count", "+test=descriptor_run", "+test=ring_reset_access", "+test=split_count"]
