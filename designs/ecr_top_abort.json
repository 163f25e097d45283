{
  "top": "ecr_top",
  "files": [
    "build/eco/src/rtl/ecr_sync.sv",
    "build/eco/src/rtl/ecr_reset_sync.sv",
    "build/eco/src/rtl/ecr_clock_gate.sv",
    "build/eco/src/rtl/ecr_lockup.sv",
    "build/eco/src/rtl/ecr_sram_128x64.sv",
    "build/eco/src/rtl/ecr_gf_column.sv",
    "build/eco/src/rtl/ecr_mbist_engine.sv",
    "build/eco/src/rtl/ecr_partition.sv",
    "build/eco/src/rtl/ecr_ingress.sv",
    "build/eco/src/rtl/ecr_distributor.sv",
    "build/eco/src/rtl/ecr_tracker.sv",
    "build/eco/src/rtl/ecr_drain.sv",
    "build/eco/src/rtl/ecr_egress.sv",
    "build/eco/src/rtl/ecr_regs.sv",
    "build/eco/src/rtl/ecr_spine.sv",
    "build/eco/src/rtl/ecr_ahb_bridge.sv",
    "build/eco/src/rtl/ecr_tap.sv",
    "build/eco/src/rtl/ecr_mbist_ctrl.sv",
    "build/eco/src/rtl/ecr_test_access.sv",
    "build/eco/src/rtl/ecr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecr_top_tb",
    "files": [
      "build/eco/src/tb/ecr_ref_pkg.sv",
      "build/eco/src/tb/ecr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=random +then=starve",
      "+test=drops",
      "+test=backpressure",
      "+test=fabric_reset +then=config",
      "+test=core_reset",
      "+test=resets_together",
      "+test=mbist",
      "+test=mbist_defect +sram_defect=29",
      "+test=opens +then=release_copy",
      "+test=abort",
      "+test=abort_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/ecr_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "tb/model/fakeregfile_128x64.sv"
    },
    {
      "name": "ecr_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecr_top.mk",
    "sdc": [
      "flow/sdc/ecr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}