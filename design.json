{
  "top": "mlse_slice",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_ram_2p_128x64.sv",
    "rtl/mlse_ram_2p_64x64.sv",
    "rtl/mlse_ram_1p_256x32.sv",
    "rtl/mlse_window_control.sv",
    "rtl/mlse_input_stage.sv",
    "rtl/mlse_window_buffer.sv",
    "rtl/mlse_reader.sv",
    "rtl/mlse_lms.sv",
    "rtl/mlse_window.sv",
    "rtl/mlse_group_tables.sv",
    "rtl/mlse_trellis.sv",
    "rtl/mlse_survivor_store.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_reorder.sv",
    "rtl/mlse_group.sv",
    "rtl/mlse_reset.sv",
    "rtl/mlse_axi_slave.sv",
    "rtl/mlse_register_file.sv",
    "rtl/mlse_stat_counter.sv",
    "rtl/mlse_statistics.sv",
    "rtl/mlse_merge.sv",
    "rtl/mlse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlse_slice_tb",
    "files": [
      "model/mlse_model.sv",
      "tb/mlse_channel.sv",
      "tb/mlse_tb_if.sv",
      "tb/mlse_bench.sv",
      "tb/mlse_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=erasures",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_access",
      "+test=table_access",
      "+test=startup",
      "+test=registers",
      "+test=enable",
      "+test=reset_adapt",
      "+test=gray",
      "+test=gray_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.sv",
  "macros": [
    "mlse_window",
    "mlse_group",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_slice/setup.tcl",
    "sdc": [
      "constraints/mlse_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
