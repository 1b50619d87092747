{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/lib/vlsu_clock_gate.sv",
    "rtl/lib/vlsu_reset_sync.sv",
    "rtl/lib/vlsu_sync.sv",
    "rtl/mem/vlsu_ram_256x64.sv",
    "rtl/mem/vlsu_ram_64x28.sv",
    "rtl/mem/vlsu_regfile_128x64.sv",
    "rtl/lane/vlsu_lane.sv",
    "rtl/lane/vlsu_lane_load_buffer.sv",
    "rtl/lane/vlsu_lane_load_chain.sv",
    "rtl/lane/vlsu_lane_place.sv",
    "rtl/lane/vlsu_lane_scoreboard.sv",
    "rtl/lane/vlsu_lane_select.sv",
    "rtl/lane/vlsu_lane_span.sv",
    "rtl/lane/vlsu_lane_store_chain.sv",
    "rtl/top/vlsu.sv",
    "rtl/top/vlsu_ahb_regs.sv",
    "rtl/top/vlsu_cmd_cdc.sv",
    "rtl/top/vlsu_drain_gen.sv",
    "rtl/top/vlsu_lead_one.sv",
    "rtl/top/vlsu_load_wakeup.sv",
    "rtl/top/vlsu_range_table.sv",
    "rtl/top/vlsu_read_gen.sv",
    "rtl/top/vlsu_read_path.sv",
    "rtl/top/vlsu_run_length.sv",
    "rtl/top/vlsu_store_wakeup.sv",
    "rtl/top/vlsu_stream_cursor.sv",
    "rtl/top/vlsu_stream_table.sv",
    "rtl/top/vlsu_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/vlsu_tb_pkg.sv",
      "tb/vlsu_tb_ahb.sv",
      "tb/vlsu_tb_memory.sv",
      "tb/vlsu_tb_lanes.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=overlap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=refused",
      "+test=unaligned",
      "+test=streams",
      "+test=lookups",
      "+test=long_strides,chained_stores,space_ends",
      "+test=ahb_reset_start,core_reset_short,busy_in_reset,plain_writes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vlsu_model.py",
  "macros": [
    "vlsu_lane",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vlsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "read_line_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
