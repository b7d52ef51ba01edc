{
  "top": "ctp_tile",
  "files": [
    "build/spare_eco/src/rtl/ctp_pkg.sv",
    "build/spare_eco/src/rtl/ctp_clock_gate.sv",
    "build/spare_eco/src/rtl/ctp_tile.sv",
    "build/spare_eco/src/rtl/ctp_tile_calibrate.sv",
    "build/spare_eco/src/rtl/ctp_tile_list.sv",
    "build/spare_eco/src/rtl/ctp_tile_pass_one.sv",
    "build/spare_eco/src/rtl/ctp_tile_pass_two.sv",
    "build/spare_eco/src/rtl/ctp_tile_ring.sv",
    "build/spare_eco/src/rtl/ctp_tile_sort.sv",
    "build/spare_eco/src/rtl/ctp_tile_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.950, "target_ns": 0.950},
    {"port": "ring_clk", "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ctp_tb",
    "instance": "dut.u_tile0",
    "files": [
      "build/spare_eco/src/rtl/ctp.sv",
      "build/spare_eco/src/rtl/ctp_feeder.sv",
      "build/spare_eco/src/rtl/ctp_handshake.sv",
      "build/spare_eco/src/rtl/ctp_median.sv",
      "build/spare_eco/src/rtl/ctp_merge.sv",
      "build/spare_eco/src/rtl/ctp_replay.sv",
      "build/spare_eco/src/rtl/ctp_results.sv",
      "build/spare_eco/src/rtl/ctp_ring_top.sv",
      "build/spare_eco/src/rtl/ctp_schedule.sv",
      "build/spare_eco/src/rtl/ctp_sram.sv",
      "build/spare_eco/src/rtl/ctp_sums.sv",
      "build/spare_eco/src/rtl/ctp_sync.sv",
      "build/spare_eco/src/tb/models/fakeram7_64x256.sv",
      "build/spare_eco/src/tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": ["build/spare_eco/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=directed +cases=build/spare_eco/src/tests/cases/",
      "+test=random +cases=build/spare_eco/src/tests/cases/",
      "+test=workload +cases=build/spare_eco/src/tests/cases/",
      "+test=update_traffic +cases=build/spare_eco/src/tests/cases/",
      "+test=update_late +cases=build/spare_eco/src/tests/cases/",
      "+test=update_idle +cases=build/spare_eco/src/tests/cases/",
      "+test=core_reset +cases=build/spare_eco/src/tests/cases/",
      "+test=ring_reset +cases=build/spare_eco/src/tests/cases/",
      "+test=update_reset +cases=build/spare_eco/src/tests/cases/",
      "+test=errors +cases=build/spare_eco/src/tests/cases/",
      "+test=early_first +cases=build/spare_eco/src/tests/cases/",
      "+test=thresholds +cases=build/spare_eco/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/spare_eco/src/model/ctp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Level-1 Global Calorimeter Trigger design",
      "CMS trigger TDR, CSC track finder"
    ]
  }
}
