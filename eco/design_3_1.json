{
  "top": "accentor_ilv",
  "files": [
    "build/rel31/src/rtl/accentor_ilv.v",
    "build/rel31/src/rtl/clock_gate.v",
    "build/rel31/src/rtl/config_port.v",
    "build/rel31/src/rtl/convolutional_interleaver.v",
    "build/rel31/src/rtl/deskew_control.v",
    "build/rel31/src/rtl/elastic_buffer.v",
    "build/rel31/src/rtl/feedthrough.v",
    "build/rel31/src/rtl/gray_to_binary.v",
    "build/rel31/src/rtl/hamming_encoder.v",
    "build/rel31/src/rtl/lane_crossbar.v",
    "build/rel31/src/rtl/lane_front_end.v",
    "build/rel31/src/rtl/line_gearbox.v",
    "build/rel31/src/rtl/reset_sync.v",
    "build/rel31/src/rtl/settings_handshake.v",
    "build/rel31/src/rtl/sram_1p_64x256.v",
    "build/rel31/src/rtl/sram_2clk_64x64.v",
    "build/rel31/src/rtl/substream_tracker.v",
    "build/rel31/src/rtl/symbol_mapper.v",
    "build/rel31/src/rtl/sync_cell.v"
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
      "build/rel31/src/tb/lane_streams.sv",
      "build/rel31/src/tb/reference_model.sv",
      "build/rel31/src/tb/accentor_ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=table_traffic",
      "+test=modes",
      "+test=table_resets",
      "+test=lane_swap",
      "+test=unique_error",
      "+test=bad_table",
      "+test=entry_swap",
      "+test=skew43",
      "+test=lock",
      "+test=settings",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rel31/src/tb/reference_model.sv",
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
