{
  "top": "fse_top",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_sync.sv",
    "rtl/fse_reset_sync.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_sram_256x128.sv",
    "rtl/fse_sram_64x256.sv",
    "rtl/fse_lerp.sv",
    "rtl/fse_bilinear.sv",
    "rtl/fse_level_sel_square.sv",
    "rtl/fse_level_sel_coord.sv",
    "rtl/fse_level_sel_issue.sv",
    "rtl/fse_level_sel.sv",
    "rtl/fse_bank.sv",
    "rtl/fse_lane.sv",
    "rtl/fse_clock_ctrl.sv",
    "rtl/fse_apb_regs.sv",
    "rtl/fse_cfg_cdc.sv",
    "rtl/fse_frame_seq.sv",
    "rtl/fse_fill.sv",
    "rtl/fse_packer.sv",
    "rtl/fse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.74074, "target_ns": 0.74074},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb_pkg.sv",
      "tb/fse_tb_clock_ctrl.sv",
      "tb/fse_tb_apb.sv",
      "tb/fse_tb_axi.sv",
      "tb/fse_tb_sink.sv",
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaze +seed=2",
      "+test=frames +seed=3",
      "+test=bank_collision +seed=4",
      "+test=backpressure +seed=5",
      "+test=axi_error +seed=6",
      "+test=commit +seed=7",
      "+test=registers +seed=8",
      "+test=reset_core +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=phase +seed=11",
      "+test=slow_display +case=workload +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/fse_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Switching and error recovery in terabit ATM networks"]}
}
