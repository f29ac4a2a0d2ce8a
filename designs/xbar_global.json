{
  "top": "xbar_global",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/schedule_ram.sv",
    "rtl/step_control.sv",
    "rtl/schedule_store.sv",
    "rtl/select_stage.sv",
    "rtl/source_mux.sv",
    "rtl/xbar_global.sv"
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
      "rtl/xbar_quadrant.sv",
      "rtl/step_sequencer.sv",
      "rtl/axi_lite_regs.sv",
      "rtl/schedule_loader.sv",
      "rtl/bus_retime.sv",
      "rtl/trace_pipe.sv",
      "rtl/xbar_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/xbar_model_pkg.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_global",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_global/setup.tcl",
    "sdc": [
      "constraints/xbar_global/run.sdc"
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
