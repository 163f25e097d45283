{
  "top": "ecr_partition",
  "files": [
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_sram_128x64.sv",
    "rtl/ecr_gf_column.sv",
    "rtl/ecr_mbist_engine.sv",
    "rtl/ecr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "ctl_in_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ecr_partition_tb",
    "files": [
      "tb/ecr_partition_ref_pkg.sv",
      "tb/ecr_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=drain",
      "+test=mbist",
      "+test=mbist_defect +sram_defect=5",
      "+test=mbist_defect +sram_defect=3 +sram_defect_kind=stuck0",
      "+test=mbist_defect +sram_defect=6 +sram_defect_kind=alias",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ecr_partition_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "tb/model/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecr_partition_spare.mk",
    "sdc": [
      "flow/sdc/ecr_partition_fast.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
