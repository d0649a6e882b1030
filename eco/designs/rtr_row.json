{
  "top": "rtr_row",
  "files": [
    "build/eco/src/rtl/rtr_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/config_sync.sv",
    "build/eco/src/rtl/congestion_estimate.sv",
    "build/eco/src/rtl/congestion_summary.sv",
    "build/eco/src/rtl/crossbar.sv",
    "build/eco/src/rtl/dimension_route.sv",
    "build/eco/src/rtl/express_stage.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/input_port.sv",
    "build/eco/src/rtl/lfsr.sv",
    "build/eco/src/rtl/output_port.sv",
    "build/eco/src/rtl/ring_master.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/route_compute.sv",
    "build/eco/src/rtl/rr_arbiter.sv",
    "build/eco/src/rtl/rtr_row.sv",
    "build/eco/src/rtl/rtr_tile.sv",
    "build/eco/src/rtl/status_counters.sv",
    "build/eco/src/rtl/switch_allocator.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/valiant_candidate.sv",
    "build/eco/src/rtl/vc_allocator.sv"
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
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "rtr_row_tb",
    "files": [
      "build/eco/src/tb/rtr_row_tb_pkg.sv",
      "build/eco/src/tb/rtr_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=ports +verilator+rand+reset+2 +verilator+seed+2 +reset_order=ring_first +reset_offset=1",
      "+test=loops +verilator+rand+reset+2 +verilator+seed+19 +reset_order=core_first +reset_offset=18",
      "+test=modes +verilator+rand+reset+2 +verilator+seed+6 +reset_order=ring_first +reset_offset=5",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+9 +reset_order=core_first +reset_offset=8",
      "+test=ring +verilator+rand+reset+2 +verilator+seed+11 +reset_order=ring_first +reset_offset=10",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+25 +reset_order=core_first +reset_offset=24",
      "+test=ring_reset +verilator+rand+reset+2 +verilator+seed+16 +reset_order=ring_first +reset_offset=15",
      "+test=sweep_ring +verilator+rand+reset+2 +verilator+seed+21 +reset_order=core_first +reset_offset=20",
      "+test=sweep_core +verilator+rand+reset+2 +verilator+seed+4 +reset_order=core_first +reset_offset=3",
      "+test=test_mode",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+32 +reset_order=core_first +reset_offset=31",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "rtr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/row/config.mk",
    "sdc": [
      "sdc/rtr_row_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
