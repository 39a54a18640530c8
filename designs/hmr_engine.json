{
  "top": "hmr_engine",
  "files": [
    "rtl/hmr_pkg.sv",
    "rtl/hmr_sync.sv",
    "rtl/hmr_clock_gate.sv",
    "rtl/hmr_event_counter.sv",
    "rtl/hmr_find_first.sv",
    "rtl/hmr_slot_range.sv",
    "rtl/hmr_sram_256x128.sv",
    "rtl/hmr_sram_256x64.sv",
    "rtl/hmr_sram_256x34.sv",
    "rtl/hmr_sram_256x32.sv",
    "rtl/hmr_sram_128x64.sv",
    "rtl/hmr_regfile_128x64.sv",
    "rtl/hmr_ingress.sv",
    "rtl/hmr_merge.sv",
    "rtl/hmr_cell_writer.sv",
    "rtl/hmr_buffer.sv",
    "rtl/hmr_replicate.sv",
    "rtl/hmr_pacer.sv",
    "rtl/hmr_egress.sv",
    "rtl/hmr_slice_regs.sv",
    "rtl/hmr_ring_node.sv",
    "rtl/hmr_slice.sv",
    "rtl/hmr_skid_register.sv",
    "rtl/hmr_station.sv",
    "rtl/hmr_crossbar.sv",
    "rtl/hmr_time_base.sv",
    "rtl/hmr_top_regs.sv",
    "rtl/hmr_ring_root.sv",
    "rtl/hmr_reset_sync.sv",
    "rtl/hmr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmr_engine_tb",
    "files": [
      "tb/hmr_ref_model_pkg.sv",
      "tb/hmr_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": ["BENCH_PORTS_ONLY"],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=ports",
      "+test=time_sync",
      "+test=resets",
      "+test=tables",
      "+test=order+second_request",
      "+test=wheel+last_slot",
      "+test=merge",
      "+test=fill",
      "+test=latency",
      "+test=busy_port+port_backlog+stalled_port+busy_free_ports+list_reserve+busy_last_cells"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hmr_ref_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "hmr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/hmr_engine_func.sdc"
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
