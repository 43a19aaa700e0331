{
  "top": "bp_top",
  "files": [
    "rtl/bp_carry_save_tree.sv",
    "rtl/bp_clock_gate.sv",
    "rtl/bp_collector.sv",
    "rtl/bp_collector_lane.sv",
    "rtl/bp_divider.sv",
    "rtl/bp_engine.sv",
    "rtl/bp_job_control.sv",
    "rtl/bp_loader.sv",
    "rtl/bp_rank_select.sv",
    "rtl/bp_regfile.sv",
    "rtl/bp_reset_control.sv",
    "rtl/bp_row_control.sv",
    "rtl/bp_scan_stage.sv",
    "rtl/bp_station.sv",
    "rtl/bp_sync.sv",
    "rtl/bp_tap.sv",
    "rtl/bp_top.sv",
    "rtl/bp_view_lane.sv",
    "rtl/bp_view_ram.sv",
    "rtl/bp_weighted_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bp_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/bp_axi_memory.sv",
      "tb/bp_axil_master.sv",
      "tb/bp_scoreboard.sv",
      "tb/bp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=3",
      "+test=inphase",
      "+test=errors +seed=4",
      "+test=cases",
      "+test=tiles +seed=5",
      "+test=reset_main +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9",
      "+test=status_poll +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bp_model.py",
  "macros": [
    "fakeram_256x64",
    "bp_engine"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_voxels_per_engine_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
