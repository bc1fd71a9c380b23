{
  "top": "tau_tile",
  "files": [
    "rtl/common/tau_clock_gate.v",
    "rtl/tile/tau_booth_rows.v",
    "rtl/tile/tau_csa_tree.v",
    "rtl/tile/tau_prefix_adder.v",
    "rtl/tile/tau_tile_block_index.v",
    "rtl/tile/tau_tile_coordinate_delay.v",
    "rtl/tile/tau_tile_feedthrough.v",
    "rtl/tile/tau_tile_front.v",
    "rtl/tile/tau_tile_issue.v",
    "rtl/tile/tau_tile_lane_receiver.v",
    "rtl/tile/tau_tile_level_offset.v",
    "rtl/tile/tau_tile_lod.v",
    "rtl/tile/tau_tile_log2.v",
    "rtl/tile/tau_tile_merge.v",
    "rtl/tile/tau_tile_record.v",
    "rtl/tile/tau_tile_scale.v",
    "rtl/tile/tau_tile_unpack.v",
    "rtl/tau_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tau_tb",
    "files": [
      "rtl/common/tau_reset_sync.v",
      "rtl/common/tau_sync.v",
      "rtl/common/tau_sram_128x64.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/top/tau_top_ahb.v",
      "rtl/top/tau_top_crossbar.v",
      "rtl/top/tau_top_edge_buffer.v",
      "rtl/top/tau_top_feeder.v",
      "rtl/top/tau_top_fetch_queue.v",
      "rtl/top/tau_top_record_column.v",
      "rtl/top/tau_top_sequence_guard.v",
      "rtl/top/tau_top_table_port.v",
      "rtl/top/tau_top_transport.v",
      "rtl/tau_top.v",
      "tb/tau_tb.sv"
    ],
    "instance": "dut.u_tile_lower_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=ready +seed=1",
      "+test=ready +case=corners +seed=2",
      "+test=corners",
      "+test=ahb",
      "+test=rewrite",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=seqhold",
      "+test=edge_stage"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tau_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
