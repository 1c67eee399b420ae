{
  "top": "nlf_lane",
  "files": [
    "rtl/common/nlf_clock_gate.v",
    "rtl/common/nlf_ring_node.v",
    "rtl/common/nlf_sram_256x128.v",
    "rtl/common/nlf_sram_256x64.v",
    "rtl/common/nlf_sync.v",
    "rtl/lane/nlf_child_streamer.v",
    "rtl/lane/nlf_expand.v",
    "rtl/lane/nlf_intersect.v",
    "rtl/lane/nlf_lane_back.v",
    "rtl/lane/nlf_lane_input_buffer.v",
    "rtl/lane/nlf_lane_progress.v",
    "rtl/lane/nlf_lane_registers.v",
    "rtl/lane/nlf_offset_checker.v",
    "rtl/lane/nlf_out_packer.v",
    "rtl/lane/nlf_parent_fetch.v",
    "rtl/lane/nlf_validity_tiles.v",
    "rtl/lane/nlf_window_queue.v",
    "rtl/lane/nlf_window_reader.v",
    "rtl/nlf_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nlf_tb",
    "files": [
      "rtl/common/nlf_regfile_128x64.v",
      "rtl/top/nlf_descriptor_table.v",
      "rtl/top/nlf_error_collector.v",
      "rtl/top/nlf_input_register.v",
      "rtl/top/nlf_offset_prepare.v",
      "rtl/top/nlf_reset_sync.v",
      "rtl/top/nlf_staging_fifo.v",
      "rtl/top/nlf_tile_tracker.v",
      "rtl/top/nlf_top_registers.v",
      "rtl/top/nlf_validity_broadcast.v",
      "rtl/top/nlf_window_dealer.v",
      "rtl/top/nlf_window_serializer.v",
      "rtl/nlf_top.v",
      "rtl/models/fakeregfile_128x64.v",
      "tb/nlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=sliced +seed=3",
      "+test=long",
      "+test=empty",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +ready=60 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=ring_children",
      "+test=mixed +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nlf_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
