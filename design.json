{
  "top": "timmins_iotlb",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/iotlb_skid.sv",
    "rtl/iotlb_sram_256x64.sv",
    "rtl/iotlb_rf_128x64.sv",
    "rtl/iotlb_rf_64x64.sv",
    "rtl/iotlb_rp_interface.sv",
    "rtl/iotlb_cpl_fifo.sv",
    "rtl/iotlb_slot_arbiter.sv",
    "rtl/iotlb_lowest_first.sv",
    "rtl/iotlb_context_table.sv",
    "rtl/iotlb_lookup.sv",
    "rtl/iotlb_inv_unit.sv",
    "rtl/iotlb_miss_queue.sv",
    "rtl/iotlb_prq_buffer.sv",
    "rtl/iotlb_cfg_port.sv",
    "rtl/iotlb_partition.sv",
    "rtl/iotlb_sync.sv",
    "rtl/iotlb_reset_sync.sv",
    "rtl/iotlb_hold_stage.sv",
    "rtl/iotlb_spine_stage.sv",
    "rtl/iotlb_walk_arbiter.sv",
    "rtl/iotlb_rsp_router.sv",
    "rtl/iotlb_inv_gatherer.sv",
    "rtl/iotlb_apb_slave.sv",
    "rtl/iotlb_apb_target.sv",
    "rtl/iotlb_top_regs.sv",
    "rtl/timmins_iotlb.sv"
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "timmins_iotlb_tb",
    "files": [
      "models/fakeram_256x64.v",
      "models/fakeregfile_128x64.v",
      "models/fakeregfile_64x64.v",
      "tb/iotlb_ref_model.sv",
      "tb/top_bench_pkg.sv",
      "tb/timmins_iotlb_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb+reset_ready",
      "+test=reset_both +seed=2",
      "+test=reset_crossing",
      "+test=apb_reset_read+walk_tags +watchdog_us=100",
      "+test=dr2",
      "+test=contexts+dr3 +watchdog_us=150",
      "+test=dr6+inv_starvation",
      "+test=dr12+walk_backlog",
      "+test=stress+walk_latency+walk_order +seed=5",
      "+test=partitions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/iotlb_ref_model.sv",
  "macros": [
    "iotlb_partition",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/timmins_iotlb/config.mk",
    "sdc": [
      "constraints/timmins_iotlb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
