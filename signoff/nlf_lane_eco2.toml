include = "signoff/nlf_lane.limits.toml"
design = "designs/nlf_lane_eco2.json"

# the build folder, which a run elsewhere names by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/nlf_lane_eco2/synth/synth.v"
def = "$build/nlf_lane_eco2/final.def"
gds = "$build/nlf_lane_eco2/final.gds"

# ECO 2 in metal only on release 2.0's routed lane: spare gates rewired, no cell added, removed, moved or
# resized, and the new connections routed on M2 and M3 alone.
# M1 is left out of the frozen layers because the check files each V1 via under M1 as well as M2, so
# each V1 via that the patch adds or removes on a cell pin counts as an M1 change (32 changes). The via's
# M1 enclosure lies inside the cell's M1 pin, and make eco2-masks finds the M1 mask of both releases
# equal, shape for shape.
[frozen]
start = "$build/nlf_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V3", "M4", "V4", "M5"]
reason = "a change after tape-out that may make new V1, V2, M2 and M3 masks only"

# The patch's own targets. It rewires 35 nets: 13 new ones, 13 that gain a pin and 12 that lose one,
# some of them both (the change's record lists them).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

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

# the same runs as the top's extra bench, with the top's RTL around the lane
[[extra_bench]]
top = "nlf_tb"
files = ["rtl/common/nlf_regfile_128x64.v", "rtl/top/nlf_descriptor_table.v", "rtl/top/nlf_error_collector.v", "rtl/top/nlf_input_register.v", "rtl/top/nlf_offset_prepare.v", "rtl/top/nlf_reset_sync.v", "rtl/top/nlf_staging_fifo.v", "rtl/top/nlf_tile_tracker.v", "rtl/top/nlf_top_registers.v", "rtl/top/nlf_validity_broadcast.v", "rtl/top/nlf_window_dealer.v", "rtl/top/nlf_window_serializer.v", "rtl/nlf_top.v", "rtl/models/fakeregfile_128x64.v", "build/eco2/src/tb/nlf_tb.sv"]
plusargs = ["+test=beats_three_ends +cases=build/eco2/src/tests/cases", "+test=beats_start_empty +cases=build/eco2/src/tests/cases",
  "+test=beats_short +cases=build/eco2/src/tests/cases", "+test=beats_held +cases=build/eco2/src/tests/cases",
  "+test=beats_follow +cases=build/eco2/src/tests/cases", "+test=beats_pairs +cases=build/eco2/src/tests/cases",
  "+test=tiles_parent +cases=build/eco2/src/tests/cases", "+test=errors_clear +cases=build/eco2/src/tests/cases"]
