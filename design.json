{
  "top": "accentor_ilv",
  "files": [
    "rtl/accentor_ilv.v",
    "rtl/clock_gate.v",
    "rtl/config_port.v",
    "rtl/convolutional_interleaver.v",
    "rtl/deskew_control.v",
    "rtl/elastic_buffer.v",
    "rtl/feedthrough.v",
    "rtl/gray_to_binary.v",
    "rtl/hamming_encoder.v",
    "rtl/lane_crossbar.v",
    "rtl/lane_front_end.v",
    "rtl/line_gearbox.v",
    "rtl/reset_sync.v",
    "rtl/settings_handshake.v",
    "rtl/sram_1p_64x256.v",
    "rtl/sram_2clk_64x64.v",
    "rtl/substream_tracker.v",
    "rtl/symbol_mapper.v",
    "rtl/sync_cell.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.8815,
      "target_ns": 0.8815
    },
    {
      "port": "lclk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lclk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lclk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lclk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "accentor_ilv_tb",
    "files": [
      "tb/lane_streams.sv",
      "tb/reference_model.sv",
      "tb/accentor_ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew43",
      "+test=skew55",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=lock",
      "+test=lane_order",
      "+test=settings",
      "+test=change",
      "+test=config",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
