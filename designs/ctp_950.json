{
  "top": "ctp",
  "files": [
    "build/handshake/src/rtl/ctp_pkg.sv",
    "build/handshake/src/rtl/ctp.sv",
    "build/handshake/src/rtl/ctp_clock_gate.sv",
    "build/handshake/src/rtl/ctp_feeder.sv",
    "build/handshake/src/rtl/ctp_handshake.sv",
    "build/handshake/src/rtl/ctp_median.sv",
    "build/handshake/src/rtl/ctp_merge.sv",
    "build/handshake/src/rtl/ctp_replay.sv",
    "build/handshake/src/rtl/ctp_results.sv",
    "build/handshake/src/rtl/ctp_ring_top.sv",
    "build/handshake/src/rtl/ctp_schedule.sv",
    "build/handshake/src/rtl/ctp_sram.sv",
    "build/handshake/src/rtl/ctp_sums.sv",
    "build/handshake/src/rtl/ctp_sync.sv",
    "build/handshake/src/rtl/ctp_tile.sv",
    "build/handshake/src/rtl/ctp_tile_calibrate.sv",
    "build/handshake/src/rtl/ctp_tile_list.sv",
    "build/handshake/src/rtl/ctp_tile_pass_one.sv",
    "build/handshake/src/rtl/ctp_tile_pass_two.sv",
    "build/handshake/src/rtl/ctp_tile_ring.sv",
    "build/handshake/src/rtl/ctp_tile_sort.sv",
    "build/handshake/src/rtl/ctp_tile_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.950, "target_ns": 0.950},
    {"port": "ring_clk", "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ctp_tb",
    "files": ["build/handshake/src/tb/ctp_tb.sv"],
    "inc": [],
    "data": ["build/handshake/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=directed +cases=build/handshake/src/tests/cases/",
      "+test=random +cases=build/handshake/src/tests/cases/",
      "+test=workload +cases=build/handshake/src/tests/cases/",
      "+test=update_traffic +cases=build/handshake/src/tests/cases/",
      "+test=update_late +cases=build/handshake/src/tests/cases/",
      "+test=update_idle +cases=build/handshake/src/tests/cases/",
      "+test=core_reset +cases=build/handshake/src/tests/cases/",
      "+test=ring_reset +cases=build/handshake/src/tests/cases/",
      "+test=update_reset +cases=build/handshake/src/tests/cases/",
      "+test=errors +cases=build/handshake/src/tests/cases/",
      "+test=early_first +cases=build/handshake/src/tests/cases/",
      "+test=thresholds +cases=build/handshake/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/handshake/src/model/ctp_model.py",
  "macros": [
    {"name": "fakeram7_64x256", "model": "build/handshake/src/tb/models/fakeram7_64x256.sv"},
    {"name": "ctp_tile"}
  ],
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
