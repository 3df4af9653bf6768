{
  "top": "delphinium_mmu",
  "files": [
    "rtl/delphinium_mmu.v",
    "rtl/ahb_slave.v",
    "rtl/array_channel.v",
    "rtl/clock_gate.v",
    "rtl/command_crossing.v",
    "rtl/descriptor_port.v",
    "rtl/lookup_pipeline.v",
    "rtl/maintenance.v",
    "rtl/miss_table.v",
    "rtl/one_hot_index.v",
    "rtl/permission_cache.v",
    "rtl/prefix_or.v",
    "rtl/realm_context.v",
    "rtl/request_arbiter.v",
    "rtl/request_port.v",
    "rtl/reset_sync.v",
    "rtl/response_queue.v",
    "rtl/round_robin.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sync_cell.v",
    "rtl/tag_match.v",
    "rtl/tlb_array.v",
    "rtl/walk_cache.v",
    "rtl/walk_tracker.v",
    "rtl/walker.v"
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
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "delphinium_mmu_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/descriptor_memory.sv",
      "tb/delphinium_mmu_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=review",
      "+test=cases",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=contexts",
      "+test=walks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
