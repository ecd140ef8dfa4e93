{
  "top": "twa_top",
  "files": [
    "rtl/twa_pkg.sv",
    "rtl/twa_engine_pkg.sv",
    "rtl/twa_async_fifo.sv",
    "rtl/twa_clock_buffer.sv",
    "rtl/twa_clock_gate.sv",
    "rtl/twa_clock_gen.sv",
    "rtl/twa_clock_mux.sv",
    "rtl/twa_crc32.sv",
    "rtl/twa_crc32_regen.sv",
    "rtl/twa_crc32_tree.sv",
    "rtl/twa_data_buffer.sv",
    "rtl/twa_east_sched.sv",
    "rtl/twa_engine.sv",
    "rtl/twa_engine_fifo.sv",
    "rtl/twa_engine_pipeline.sv",
    "rtl/twa_event_arbiter.sv",
    "rtl/twa_fc_rx.sv",
    "rtl/twa_fc_tx.sv",
    "rtl/twa_grant_control.sv",
    "rtl/twa_register_file.sv",
    "rtl/twa_reset_sync.sv",
    "rtl/twa_ring_node.sv",
    "rtl/twa_shift_fifo.sv",
    "rtl/twa_sram_128x64.sv",
    "rtl/twa_sram_256x128.sv",
    "rtl/twa_stream_table.sv",
    "rtl/twa_sync_cell.sv",
    "rtl/twa_top.sv",
    "rtl/twa_wan_gearbox.sv",
    "rtl/twa_wan_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twa_tb",
    "files": [
      "tb/twa_reference.sv",
      "tb/twa_agents.sv",
      "tb/twa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=engine_rate",
      "+test=disk",
      "+test=tape",
      "+test=errors",
      "+test=resets",
      "+test=sync",
      "+test=limits",
      "+test=ring",
      "+test=lengths",
      "+test=repairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/twa_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/twa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
