{
  "top": "fbc_encoder",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_lane_front.sv",
    "rtl/fbc_intake.sv",
    "rtl/fbc_transform.sv",
    "rtl/fbc_lift.sv",
    "rtl/fbc_plane_counter.sv",
    "rtl/fbc_slope_writer.sv",
    "rtl/fbc_lane_back.sv",
    "rtl/fbc_allocator.sv",
    "rtl/fbc_slope_minimum.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_burst_buffer.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_128x64.sv",
    "rtl/fbc_sram_256x32.sv",
    "rtl/fbc_encoder.sv",
    "rtl/fbc_dealer.sv",
    "rtl/fbc_deal_stage.sv",
    "rtl/fbc_lane_port.sv",
    "rtl/fbc_address_queue.sv",
    "rtl/fbc_write_master.sv",
    "rtl/fbc_beat_merge.sv",
    "rtl/fbc_skid_buffer.sv",
    "rtl/fbc_apb_regs.sv",
    "rtl/fbc_config_sync.sv",
    "rtl/fbc_gray_count_sync.sv",
    "rtl/fbc_sensor_ctrl.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "views/fbc_sensor_blackbox.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_sensor_stimulus.sv",
      "tb/fbc_stream_source.sv",
      "tb/fbc_axi_memory.sv",
      "tb/fbc_apb_master.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=content",
      "+test=backpressure",
      "+test=errors",
      "+test=frames",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=stop_idle",
      "+test=counters",
      "+test=random",
      "+test=axi_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fbc_lane",
    "fbc_sensor",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/fbc_encoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
