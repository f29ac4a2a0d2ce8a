{
  "top": "xbar_quadrant",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/wide/schedule_ram_wide.sv",
    "rtl/step_control.sv",
    "rtl/wide/schedule_store_wide.sv",
    "rtl/wide/select_stage_wide.sv",
    "rtl/source_mux.sv",
    "rtl/wide/xbar_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_step",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_step_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "tests/models/asap7_dffasrhqn_model.v",
      "rtl/wide/xbar_global.sv",
      "rtl/step_sequencer.sv",
      "rtl/axi_lite_regs.sv",
      "rtl/schedule_loader.sv",
      "rtl/bus_retime.sv",
      "rtl/trace_pipe.sv",
      "rtl/xbar_top.sv",
      "tb/fakeram7_256x256.sv",
      "tb/xbar_model_pkg.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_quadrant0",
    "plusargs": [
      "+test=workload",
      "+test=halts +seed=3",
      "+test=restart +seed=5",
      "+test=step_last +seed=7",
      "+test=load_reload +seed=11",
      "+test=reset_step +seed=13",
      "+test=reset_ctrl +seed=17",
      "+test=axi_errors +seed=19",
      "+test=select_range +seed=23",
      "+test=sweep +seed=29"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/xbar_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_quadrant/setup.tcl",
    "sdc": [
      "constraints/xbar_quadrant/wide/run.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A prototype chipset for a large scaleable ATM switching node, section 6"
    ]
  }
}
