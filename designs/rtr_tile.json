{
  "top": "rtr_tile",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/congestion_estimate.sv",
    "rtl/crossbar.sv",
    "rtl/dimension_route.sv",
    "rtl/gated_register.sv",
    "rtl/input_port.sv",
    "rtl/lfsr.sv",
    "rtl/output_port.sv",
    "rtl/ring_node.sv",
    "rtl/route_compute.sv",
    "rtl/rr_arbiter.sv",
    "rtl/rtr_tile.sv",
    "rtl/status_counters.sv",
    "rtl/switch_allocator.sv",
    "rtl/sync_cell.sv",
    "rtl/valiant_candidate.sv",
    "rtl/vc_allocator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtr_row_tb",
    "files": [
      "rtl/rtr_row.sv",
      "rtl/ring_master.sv",
      "rtl/express_stage.sv",
      "rtl/congestion_summary.sv",
      "rtl/clock_mux.sv",
      "tb/rtr_row_tb_pkg.sv",
      "tb/rtr_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_3",
    "plusargs": [
      "+test=ports",
      "+test=loops",
      "+test=modes",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sweep_ring",
      "+test=sweep_core",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "sdc/rtr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
