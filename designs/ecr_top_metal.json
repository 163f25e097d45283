{
  "top": "ecr_top",
  "files": [
    "build/metal/src/rtl/ecr_sync.sv",
    "build/metal/src/rtl/ecr_reset_sync.sv",
    "build/metal/src/rtl/ecr_clock_gate.sv",
    "build/metal/src/rtl/ecr_lockup.sv",
    "build/metal/src/rtl/ecr_sram_128x64.sv",
    "build/metal/src/rtl/ecr_gf_column.sv",
    "build/metal/src/rtl/ecr_mbist_engine.sv",
    "build/metal/src/rtl/ecr_partition.sv",
    "build/metal/src/rtl/ecr_ingress.sv",
    "build/metal/src/rtl/ecr_distributor.sv",
    "build/metal/src/rtl/ecr_tracker.sv",
    "build/metal/src/rtl/ecr_drain.sv",
    "build/metal/src/rtl/ecr_egress.sv",
    "build/metal/src/rtl/ecr_regs.sv",
    "build/metal/src/rtl/ecr_spine.sv",
    "build/metal/src/rtl/ecr_ahb_bridge.sv",
    "build/metal/src/rtl/ecr_tap.sv",
    "build/metal/src/rtl/ecr_mbist_ctrl.sv",
    "build/metal/src/rtl/ecr_test_access.sv",
    "build/metal/src/rtl/ecr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/metal/src/tb/ecr_ref_pkg.sv",
      "build/metal/src/tb/ecr_top_tb.sv"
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
      "+test=abort +then=abort_ports",
      "+test=abort_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/ecr_ref_pkg.sv",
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
    "config": "flow/ecr_top_metal.mk",
    "sdc": [
      "flow/sdc/ecr_top_fast.func.sdc"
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
