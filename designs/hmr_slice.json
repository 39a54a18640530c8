{
  "top": "hmr_slice",
  "files": [
    "rtl/hmr_pkg.sv",
    "rtl/hmr_sync.sv",
    "rtl/hmr_clock_gate.sv",
    "rtl/hmr_event_counter.sv",
    "rtl/hmr_find_first.sv",
    "rtl/hmr_skid_register.sv",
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
    "rtl/hmr_slice.sv"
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
    "top": "hmr_slice_tb",
    "files": [
      "tb/hmr_ref_model_pkg.sv",
      "tb/hmr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": ["BENCH_PORTS_ONLY"],
    "seconds": 40,
    "plusargs": [
      "+test=basic+lead_one_slot+lead_under_slot",
      "+test=workload",
      "+test=errors+standby_bad_end+standby_foreign_end",
      "+test=window+late_copy_full_list",
      "+test=pacing",
      "+test=ring+handover_arrival+standby_newer+standby_other_flows",
      "+test=resets",
      "+test=buffer",
      "+test=standby_handover+standby_discard",
      "+test=busy_port+busy_backlog+busy_order+path_starve+busy_free_ports+busy_last_cells",
      "+test=line_rate+line_rate_gaps",
      "+test=last_cells+last_slot+late_copy"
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/hmr_slice_func.sdc"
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
