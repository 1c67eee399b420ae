include = "signoff/nlf_lane.limits.toml"
design = "designs/nlf_lane_eco.json"

# the build folder, which a run elsewhere names by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/nlf_lane_eco/synth/synth.v"
def = "$build/nlf_lane_eco/final.def"
gds = "$build/nlf_lane_eco/final.gds"

# Functional ECO 1 on the routed lane of release 1.3. Its ports, pin shapes and outline stay, and every
# release cell keeps its place, but for the gates of the old read path into the ring node's response
# register, which the new cones replace.
[frozen]
start = "$build/nlf_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the old read path's gates, as the ECO stage lists them in reports/eco_removed.txt
except = [
  "_25693_", "_25694_", "_25695_", "_25697_", "_25700_", "_25701_", "_25702_", "_25703_", "_25705_",
  "_25706_", "_25707_", "_25708_", "_25711_", "_25712_", "_25718_", "_25719_", "_25721_", "_25722_",
  "_25723_", "_25724_", "_25725_", "_25726_", "_25727_", "_25728_", "_25729_", "_25730_", "_25731_",
  "_25732_", "_25733_", "_25734_", "_25735_", "_25737_", "_25738_", "_25739_", "_25740_", "_25741_",
  "_25742_", "_25743_", "_25744_", "_25745_", "_25746_", "_25747_", "_25748_", "_25749_", "_25750_",
  "_25751_", "_25752_", "_25753_", "_25754_", "_25755_", "_25756_", "_25757_", "_25758_", "_25759_",
  "_25760_", "_25761_", "_25762_", "_25763_", "_25764_", "_25765_", "_25766_", "_25767_", "_25768_",
  "_25769_", "_25771_", "_25772_", "_25773_", "_25774_", "_25775_", "_25776_", "_25777_", "_25778_",
  "_25779_", "_25780_", "_25781_", "_25782_", "_25783_", "_25784_", "_25785_", "_25786_", "_25787_",
  "_25788_", "_25789_", "_25790_", "_25791_", "_25792_", "_25793_", "_25794_", "_25795_", "_25796_",
  "_25797_", "_25798_", "_25799_", "_25800_", "rebuffer1767",
  "u_registers.children_hold*"
]
reason = "the lane's register block captures the count's upper half on each low-half read into 16 new flops on the core clock's leaves; the top keeps the lane's pins and outline"

# The change's own targets: 148 gates and 16 flops of the new cones with room for repair buffers, the 95
# old gates out, no release cell resized or moved. The router rewrites the access stubs and patches of
# every net that it loads, so nets far from the change count as rerouted too (345 nets are rewired).
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 95

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5500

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
