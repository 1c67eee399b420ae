include = "signoff/nlf_top.limits.toml"
design = "designs/nlf_top_eco2.json"

[files]
synth = "build/nlf_top/synth/synth.v"
def = "build/nlf_top_eco2/final.def"
gds = "build/nlf_top_eco2/final.gds"

# Release 2.0's top with the lane of ECO 2. The top's RTL is unchanged and its database is the release's.
# The check refuses a start DEF equal to the final one, so the release's final netlist is the start, and
# make eco2-top-same compares the DEF, netlist and parasitics with the release's byte for byte.
[frozen]
start = "build/nlf_top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the lane's ports, pins and outline did not move, so the top's database is release 2.0's"

# the change's own targets at the top: no cell added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
lef = "build/nlf_lane_eco2/final_views/nlf_lane.lef"
gds = "build/nlf_lane_eco2/final.gds"
lib = { slow = "build/nlf_lane_eco2/final_views/nlf_lane_SS.lib", typical = "build/nlf_lane_eco2/final_views/nlf_lane_TT.lib", fast = "build/nlf_lane_eco2/final_views/nlf_lane_FF.lib" }
report = "build/signoff/nlf_lane_eco2/report.json"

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
# three-end beats held at the outputs with register reads and core resets; design.json holds the
# twelve runs that the bench check allows
[[extra_bench]]
top = "nlf_tb"
files = ["build/eco2/src/tb/nlf_tb.sv"]
plusargs = ["+test=beats_three_ends +cases=build/eco2/src/tests/cases", "+test=beats_start_empty +cases=build/eco2/src/tests/cases",
  "+test=beats_short +cases=build/eco2/src/tests/cases", "+test=beats_held +cases=build/eco2/src/tests/cases",
  "+test=beats_follow +cases=build/eco2/src/tests/cases", "+test=beats_pairs +cases=build/eco2/src/tests/cases",
  "+test=tiles_parent +cases=build/eco2/src/tests/cases", "+test=errors_clear +cases=build/eco2/src/tests/cases"]
