{
  "top": "lippe_irt",
  "files": [
    "rtl/address_entry.v",
    "rtl/address_table.v",
    "rtl/cell_release.v",
    "rtl/clock_delay.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/crc32_byte.v",
    "rtl/cycle_timer.v",
    "rtl/egress_gate.v",
    "rtl/egress_mux.v",
    "rtl/event_counter.v",
    "rtl/frame_bank.v",
    "rtl/frame_store.v",
    "rtl/host_regs.v",
    "rtl/irt_core.v",
    "rtl/lippe_irt.v",
    "rtl/mbist.v",
    "rtl/queue_manager.v",
    "rtl/reset_sync.v",
    "rtl/rmii_clock.v",
    "rtl/rmii_rx.v",
    "rtl/rmii_tx.v",
    "rtl/schedule_engine.v",
    "rtl/schedule_port.v",
    "rtl/spi_slave.v",
    "rtl/sram_1024x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x64.v",
    "rtl/store_control.v",
    "rtl/store_lane.v",
    "rtl/sync_2ff.v",
    "rtl/test_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lippe_irt_tb",
    "files": [
      "tb/irt_frame_pkg.sv",
      "tb/irt_model.sv",
      "tb/rmii_phy.sv",
      "tb/spi_host.sv",
      "tb/lippe_irt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cut_through",
      "+test=gate",
      "+test=preempt",
      "+test=local",
      "+test=memory",
      "+test=spi",
      "+test=reset",
      "+test=bist",
      "+test=counter_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/irt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_byte",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
