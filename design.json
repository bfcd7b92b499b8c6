{
  "top": "slice_compounder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/coord_gen.sv",
    "rtl/pixel_issue.sv",
    "rtl/window_banks.sv",
    "rtl/interp.sv",
    "rtl/magnitude.sv",
    "rtl/weight.sv",
    "rtl/accumulator.sv",
    "rtl/divider.sv",
    "rtl/result_queue.sv",
    "rtl/pixel_out.sv",
    "rtl/slice_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/input_stage.sv",
    "rtl/sample_router.sv",
    "rtl/engine_port.sv",
    "rtl/geom_tables.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_file.sv",
    "rtl/apb_regs.sv",
    "rtl/row_buffers.sv",
    "rtl/output_merge.sv",
    "rtl/slice_compounder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_compounder_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/stream_source.sv",
      "tb/pixel_checker.sv",
      "tb/slice_compounder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 90,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=zoom_resets +seed=1",
      "+test=stall_resets",
      "+test=held_resets",
      "+test=held_core_resets +seed=3",
      "+test=power_on_held +access=geom_addr",
      "+test=power_on_held +access=plane_exp0",
      "+test=power_on_held +access=ctrl"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/compounder.py",
  "macros": [
    "fakeram_256x64",
    "slice_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/slice_compounder_func.sdc",
      "constraints/slice_compounder_shift.sdc"
    ]
  },
  "goal": {
    "figure": "slice_time_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
