{
  "top": "ctp",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_feeder.sv",
    "rtl/ctp_handshake.sv",
    "rtl/ctp_median.sv",
    "rtl/ctp_merge.sv",
    "rtl/ctp_replay.sv",
    "rtl/ctp_results.sv",
    "rtl/ctp_ring_top.sv",
    "rtl/ctp_schedule.sv",
    "rtl/ctp_sram.sv",
    "rtl/ctp_sums.sv",
    "rtl/ctp_sync.sv",
    "rtl/ctp_tile.sv",
    "rtl/ctp_tile_calibrate.sv",
    "rtl/ctp_tile_list.sv",
    "rtl/ctp_tile_pass_one.sv",
    "rtl/ctp_tile_pass_two.sv",
    "rtl/ctp_tile_ring.sv",
    "rtl/ctp_tile_sort.sv",
    "rtl/ctp_tile_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.998, "target_ns": 0.998},
    {"port": "ring_clk", "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ctp_tb",
    "files": ["tb/ctp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=workload",
      "+test=update_traffic",
      "+test=update_late",
      "+test=update_idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=update_reset",
      "+test=errors",
      "+test=early_first"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctp_model.py",
  "macros": [
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.sv"},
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
