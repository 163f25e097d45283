{
  "top": "ecr_top",
  "files": [
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_lockup.sv",
    "rtl/ecr_sram_128x64.sv",
    "rtl/ecr_gf_column.sv",
    "rtl/ecr_mbist_engine.sv",
    "rtl/ecr_partition.sv",
    "rtl/ecr_ingress.sv",
    "rtl/ecr_distributor.sv",
    "rtl/ecr_tracker.sv",
    "rtl/ecr_drain.sv",
    "rtl/ecr_egress.sv",
    "rtl/ecr_regs.sv",
    "rtl/ecr_spine.sv",
    "rtl/ecr_ahb_bridge.sv",
    "rtl/ecr_tap.sv",
    "rtl/ecr_mbist_ctrl.sv",
    "rtl/ecr_test_access.sv",
    "rtl/ecr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ecr_top_tb",
    "files": ["tb/ecr_ref_pkg.sv", "tb/ecr_top_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=drops",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets_together",
      "+test=mbist",
      "+test=mbist_defect +sram_defect=29",
      "+test=starve",
      "+test=opens +then=release_copy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ecr_ref_pkg.sv",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "tb/model/fakeregfile_128x64.sv"},
    {"name": "ecr_partition"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ecr_top.mk", "sdc": ["flow/sdc/ecr_top.func.sdc"]},
  "goal": {"figure": "bench_ingress_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
